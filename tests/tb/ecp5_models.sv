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
