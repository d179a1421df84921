// Simulation models of the ECP5 primitives used by the top level.

// PLL
// The harness computes the VCO edges from the reference and writes the output
// clocks and the lock into the *_drive signals. The dividers are exported so
// that the harness derives the output frequencies from the instance itself.
module EHXPLLL #(
    parameter int    CLKI_DIV         = 1,
    parameter int    CLKFB_DIV        = 1,
    parameter int    CLKOP_DIV        = 8,
    parameter int    CLKOS_DIV        = 8,
    parameter int    CLKOS2_DIV       = 8,
    parameter int    CLKOS3_DIV       = 8,
    parameter string CLKOP_ENABLE     = "ENABLED",
    parameter string CLKOS_ENABLE     = "DISABLED",
    parameter string CLKOS2_ENABLE    = "DISABLED",
    parameter string CLKOS3_ENABLE    = "DISABLED",
    parameter int    CLKOP_CPHASE     = 0,
    parameter int    CLKOS_CPHASE     = 0,
    parameter int    CLKOS2_CPHASE    = 0,
    parameter int    CLKOS3_CPHASE    = 0,
    parameter int    CLKOP_FPHASE     = 0,
    parameter int    CLKOS_FPHASE     = 0,
    parameter int    CLKOS2_FPHASE    = 0,
    parameter int    CLKOS3_FPHASE    = 0,
    parameter string FEEDBK_PATH      = "CLKOP",
    parameter string CLKOP_TRIM_POL   = "RISING",
    parameter int    CLKOP_TRIM_DELAY = 0,
    parameter string CLKOS_TRIM_POL   = "RISING",
    parameter int    CLKOS_TRIM_DELAY = 0,
    parameter string OUTDIVIDER_MUXA  = "DIVA",
    parameter string OUTDIVIDER_MUXB  = "DIVB",
    parameter string OUTDIVIDER_MUXC  = "DIVC",
    parameter string OUTDIVIDER_MUXD  = "DIVD",
    parameter int    PLL_LOCK_MODE    = 0,
    parameter int    PLL_LOCK_DELAY   = 200,
    parameter string STDBY_ENABLE     = "DISABLED",
    parameter string REFIN_RESET      = "DISABLED",
    parameter string SYNC_ENABLE      = "DISABLED",
    parameter string INT_LOCK_STICKY  = "ENABLED",
    parameter string DPHASE_SOURCE    = "DISABLED",
    parameter string PLLRST_ENA       = "DISABLED",
    parameter string INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

  // DRIVEN BY THE HARNESS
  logic clkop_drive  /*verilator public_flat_rw*/ = 1'b0;
  logic clkos_drive  /*verilator public_flat_rw*/ = 1'b0;
  logic clkos2_drive /*verilator public_flat_rw*/ = 1'b0;
  logic clkos3_drive /*verilator public_flat_rw*/ = 1'b0;
  logic lock_drive   /*verilator public_flat_rw*/ = 1'b0;

  // READ BY THE HARNESS
  int clki_div      /*verilator public_flat_rd*/;
  int clkfb_div     /*verilator public_flat_rd*/;
  int clkop_div     /*verilator public_flat_rd*/;
  int clkos_div     /*verilator public_flat_rd*/;
  int clkos2_div    /*verilator public_flat_rd*/;
  int clkop_cphase  /*verilator public_flat_rd*/;
  int clkos_cphase  /*verilator public_flat_rd*/;
  int clkos2_cphase /*verilator public_flat_rd*/;
  int feedback_op   /*verilator public_flat_rd*/;
  int outputs_on    /*verilator public_flat_rd*/;

  initial begin
    clki_div      = CLKI_DIV;
    clkfb_div     = CLKFB_DIV;
    clkop_div     = CLKOP_DIV;
    clkos_div     = CLKOS_DIV;
    clkos2_div    = CLKOS2_DIV;
    clkop_cphase  = CLKOP_CPHASE;
    clkos_cphase  = CLKOS_CPHASE;
    clkos2_cphase = CLKOS2_CPHASE;
    feedback_op   = (FEEDBK_PATH == "CLKOP") ? 1 : 0;
    outputs_on    = ((CLKOP_ENABLE == "ENABLED") ? 1 : 0) | ((CLKOS_ENABLE == "ENABLED") ? 2 : 0)
                  | ((CLKOS2_ENABLE == "ENABLED") ? 4 : 0);
  end

  assign CLKOP    = clkop_drive;
  assign CLKOS    = clkos_drive;
  assign CLKOS2   = clkos2_drive;
  assign CLKOS3   = clkos3_drive;
  assign LOCK     = lock_drive;
  assign INTLOCK  = lock_drive;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// DDR INPUT
// Q0 is D at a rising edge and Q1 is D at the falling edge that follows. Both
// appear after the next rising edge, as in the device.
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

  reg rise_bit, fall_bit;

  always @(posedge SCLK or posedge RST) begin
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
  end

endmodule

// INPUT DELAY
// No delay in simulation. The tap is only counted, so the harness can check
// what the capture logic asked for.
module DELAYF #(
    parameter string DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

  logic [6:0] tap   /*verilator public_flat_rd*/ = DEL_VALUE[6:0];
  int         moves /*verilator public_flat_rd*/ = 0;
  int         loads /*verilator public_flat_rd*/ = 0;

  always @(posedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      tap   <= DEL_VALUE[6:0];
      loads <= loads + 1;
    end else begin
      moves <= moves + 1;
      if (DIRECTION == 1'b0 && tap != 7'd127) tap <= tap + 7'd1;
      if (DIRECTION == 1'b1 && tap != 7'd0)   tap <= tap - 7'd1;
    end
  end

  assign Z     = A;
  assign CFLAG = (DIRECTION == 1'b0) ? (tap == 7'd127) : (tap == 7'd0);

endmodule

// BIDIRECTIONAL BUFFER
// T high releases the pad.
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// I/O BUFFER OF THE SYNTHESIZED NETLIST
// Stands in for the library's model, whose test of T against z Verilator
// cannot take on a top-level pad.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

  generate
    if (DIR == "INPUT") begin : input_only
      assign O = B;
    end else begin : driven
      assign B = T ? 1'bz : I;
      assign O = DIR == "BIDIR" ? B : 1'b0;
    end
  endgenerate

endmodule

// DDR OUTPUT
// D0 leaves during the high half and D1 during the low half of the cycle after
// the rising edge that takes them.
module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

  reg rise_bit, fall_bit, fall_late;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      fall_bit <= 1'b0;
    end else begin
      rise_bit <= D0;
      fall_bit <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_late <= 1'b0;
    else     fall_late <= fall_bit;
  end

  assign Q = SCLK ? rise_bit : fall_late;

endmodule

// Global buffer: a wire in simulation.
module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// BLOCK RAM
// The installed cell library leaves DP16KD as an empty box. A reset clears
// the output latch and blocks a write in the same cycle, an 18-bit port takes
// its byte enables on AD1 and AD0, and a 36-bit port (the PDPW16KD form)
// writes on port A and reads on port B with the pins of both. Ports of
// different widths are refused, because their shared layout is not modelled.
module DP16KD #(
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter integer WID         = 0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA,
    input  wire OCEA,
    input  wire CLKA,
    input  wire WEA,
    input  wire RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
                DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB,
    input  wire OCEB,
    input  wire CLKB,
    input  wire WEB,
    input  wire RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
                DOB3, DOB2, DOB1, DOB0
);

  // CONTENTS
  // 1,024 words of 18 bits, each two 9-bit bytes. INITVAL rows hold 16
  // words in 20-bit slots.
  localparam [20479:0] INIT_ALL = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] memory [0:1023];

  integer word;
  initial begin
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = INIT_ALL[word * 20 +: 18];
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD %m: ports of widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18
        && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: width %0d is not a DP16KD width", DATA_WIDTH_A);
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD %m: unknown REGMODE");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: unknown RESETMODE");
  end

  // PINS
  wire [17:0] data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                            DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                            DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                            ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                            ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a    = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b    = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire        selected_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1",
                                                 CSDECODE_A[7:0] == "1"};
  wire        selected_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1",
                                                 CSDECODE_B[7:0] == "1"};
  wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // A 36-bit port is port A for writes and port B for reads, as in PDPW16KD
  // mode, with both halves on the pins of both ports.
  wire [35:0] wide_in = {data_in_b, data_in_a};

  reg  [35:0] latch_a = '0, latch_b = '0;
  reg  [35:0] output_a = '0, output_b = '0;
  reg  [35:0] before_a, before_b;

  // ONE PORT
  // An access falls in one 18-bit word, or two for a width of 36. Widths of
  // 4 and less use the eight low bits of each 9-bit byte.
  function automatic integer word_of(input integer width, input [13:0] address);
    word_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function automatic integer offset_of(input integer width, input [13:0] address);
    case (width)
      9:       offset_of = 9 * address[3];
      4:       offset_of = 9 * address[3] + 4 * address[2];
      2:       offset_of = 9 * address[3] + 4 * address[2] + 2 * address[1];
      1:       offset_of = 9 * address[3] + 4 * address[2] + 2 * address[1] + address[0];
      default: offset_of = 0;
    endcase
  endfunction

  function automatic [35:0] read_word(input integer width, input [13:0] address);
    integer index;
    reg [17:0] word_bits;
    begin
      read_word = '0;
      if (width == 36) begin
        read_word = {memory[word_of(width, address) + 1], memory[word_of(width, address)]};
      end else begin
        word_bits = memory[word_of(width, address)];
        for (index = 0; index < width; index = index + 1)
          read_word[index] = word_bits[offset_of(width, address) + index];
      end
    end
  endfunction

  task automatic write_word(input integer width, input [13:0] address, input [35:0] data);
    integer index, word_index;
    begin
      word_index = word_of(width, address);
      if (width == 36) begin
        for (index = 0; index < 36; index = index + 1)
          if (address[index / 9]) memory[word_index + index / 18][index % 18] = data[index];
      end else if (width == 18) begin
        for (index = 0; index < 18; index = index + 1)
          if (address[index / 9]) memory[word_index][index] = data[index];
      end else begin
        for (index = 0; index < width; index = index + 1)
          memory[word_index][offset_of(width, address) + index] = data[index];
      end
    end
  endtask

  // PORT A
  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA) begin
      latch_a <= '0;
    end else if (CEA && selected_a) begin
      before_a = read_word(DATA_WIDTH_A, address_a);
      if (WEA) begin
        write_word(DATA_WIDTH_A, address_a, DATA_WIDTH_A == 36 ? wide_in : {18'd0, data_in_a});
        if (WRITEMODE_A == "WRITETHROUGH")    latch_a <= read_word(DATA_WIDTH_A, address_a);
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= before_a;
      end else begin
        latch_a <= before_a;
      end
    end
  end

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA) output_a <= '0;
    else if (OCEA)             output_a <= latch_a;
  end

  // PORT B
  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB) begin
      latch_b <= '0;
    end else if (CEB && selected_b) begin
      before_b = read_word(DATA_WIDTH_B, address_b);
      if (WEB) begin
        write_word(DATA_WIDTH_B, address_b, DATA_WIDTH_B == 36 ? wide_in : {18'd0, data_in_b});
        if (WRITEMODE_B == "WRITETHROUGH")    latch_b <= read_word(DATA_WIDTH_B, address_b);
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= before_b;
      end else begin
        latch_b <= before_b;
      end
    end
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB) output_b <= '0;
    else if (OCEB)             output_b <= latch_b;
  end

  // OUTPUTS
  wire [35:0] shown_a = REGMODE_A == "OUTREG" ? output_a : latch_a;
  wire [35:0] shown_b = REGMODE_B == "OUTREG" ? output_b : latch_b;
  wire [17:0] data_out_a = DATA_WIDTH_B == 36 ? shown_b[17:0] : shown_a[17:0];
  wire [17:0] data_out_b = DATA_WIDTH_B == 36 ? shown_b[35:18] : shown_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
          DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
          DOB2, DOB1, DOB0} = data_out_b;

endmodule

// MULTIPLIER
// Every register stage follows its REG_*_CLK, _CE and _RST parameters, so a
// stage is a wire with NONE and a register on CLK0..CLK3 otherwise. The
// signed controls travel with their operand and the product's sign with the
// product. Cascade and bypass modes are refused.
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA,
    input  wire SIGNEDB,
    input  wire SOURCEA,
    input  wire SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
                SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6,
                SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
                SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
                SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
                ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
                ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
                ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
                P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

  initial begin
    if (MULT_BYPASS != "DISABLED") $fatal(1, "MULT18X18D %m: bypass mode is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") $fatal(1, "MULT18X18D %m: unknown RESETMODE");
  end

  always @(SOURCEA or SOURCEB) begin
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1) $fatal(1, "MULT18X18D %m: the shift chain is not modelled");
  end

  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  // INPUT REGISTERS
  wire [18:0] operand_a = {SIGNEDA, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [18:0] operand_b = {SIGNEDB, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] operand_c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [18:0] stage_a, stage_b;
  wire [17:0] stage_c;

  mult_stage #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE), .RESET(REG_INPUTA_RST),
               .RESETMODE(RESETMODE)) input_a (
      .clocks(clocks), .enables(enables), .resets(resets), .d(operand_a), .q(stage_a));

  mult_stage #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE), .RESET(REG_INPUTB_RST),
               .RESETMODE(RESETMODE)) input_b (
      .clocks(clocks), .enables(enables), .resets(resets), .d(operand_b), .q(stage_b));

  mult_stage #(.WIDTH(18), .CLOCK(REG_INPUTC_CLK), .ENABLE(REG_INPUTC_CE), .RESET(REG_INPUTC_RST),
               .RESETMODE(RESETMODE)) input_c (
      .clocks(clocks), .enables(enables), .resets(resets), .d(operand_c), .q(stage_c));

  // PRODUCT
  wire [35:0] wide_a = {{18{stage_a[18] & stage_a[17]}}, stage_a[17:0]};
  wire [35:0] wide_b = {{18{stage_b[18] & stage_b[17]}}, stage_b[17:0]};
  wire [36:0] product = {stage_a[18] | stage_b[18], wide_a * wide_b};
  wire [36:0] pipelined, result;

  mult_stage #(.WIDTH(37), .CLOCK(REG_PIPELINE_CLK), .ENABLE(REG_PIPELINE_CE), .RESET(REG_PIPELINE_RST),
               .RESETMODE(RESETMODE)) pipeline (
      .clocks(clocks), .enables(enables), .resets(resets), .d(product), .q(pipelined));

  mult_stage #(.WIDTH(37), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE), .RESET(REG_OUTPUT_RST),
               .RESETMODE(RESETMODE)) output_stage (
      .clocks(clocks), .enables(enables), .resets(resets), .d(pipelined), .q(result));

  // OUTPUTS
  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
          P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
          ROA2, ROA1, ROA0} = stage_a[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
          ROB2, ROB1, ROB0} = stage_b[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
          ROC2, ROC1, ROC0} = stage_c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
          SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = stage_a[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
          SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = stage_b[17:0];

endmodule

// One register stage of the multiplier, or a wire when its clock is NONE.
module mult_stage #(
    parameter integer WIDTH = 18,
    parameter CLOCK     = "NONE",
    parameter ENABLE    = "CE0",
    parameter RESET     = "RST0",
    parameter RESETMODE = "SYNC"
) (
    input  wire [3:0]       clocks,
    input  wire [3:0]       enables,
    input  wire [3:0]       resets,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

  function automatic integer select(input [31:0] name);
    select = name[7:0] - "0";
  endfunction

  generate
    if (CLOCK == "NONE") begin : wire_stage
      assign q = d;
    end else begin : register_stage
      wire clock = clocks[select(CLOCK)];
      wire enable = enables[select(ENABLE)];
      wire reset = resets[select(RESET)];
      reg [WIDTH-1:0] held = '0;

      if (RESETMODE == "ASYNC") begin : async_reset
        always @(posedge clock or posedge reset) begin
          if (reset)       held <= '0;
          else if (enable) held <= d;
        end
      end else begin : sync_reset
        always @(posedge clock) begin
          if (reset)       held <= '0;
          else if (enable) held <= d;
        end
      end

      assign q = held;
    end
  endgenerate

endmodule

// CARRY CELL
// Each half's LUT4 gives the propagate. Where it is low, the carry out is
// the half's LUT2 of A and B, which reads the low quarter of the same INIT.
// INJECT1 YES cuts the half off the chain below it.
module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter        INJECT1_0 = "YES",
    parameter        INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0, B0, C0, D0, A1, B1, C1, D1,
    output wire S0, S1, COUT
);

  wire propagate_0, propagate_1, generate_0, generate_1, carry_0, chain_0, chain_1;

  assign propagate_0 = INIT0[{D0, C0, B0, A0}];
  assign propagate_1 = INIT1[{D1, C1, B1, A1}];
  assign generate_0  = (INJECT1_0 == "YES") ? 1'b0 : INIT0[{B0, A0}];
  assign generate_1  = (INJECT1_1 == "YES") ? 1'b0 : INIT1[{B1, A1}];
  assign chain_0     = (INJECT1_0 == "YES") ? 1'b0 : CIN;

  assign S0      = propagate_0 ^ chain_0;
  assign carry_0 = propagate_0 ? CIN : generate_0;
  assign chain_1 = (INJECT1_1 == "YES") ? 1'b0 : carry_0;
  assign S1      = propagate_1 ^ chain_1;
  assign COUT    = propagate_1 ? carry_0 : generate_1;

endmodule
