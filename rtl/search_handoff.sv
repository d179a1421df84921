// Hand-off of a detection: start values carried forward to the armed count and written into a channel's registers.
module search_handoff (
    input  logic        clk,
    input  logic        rst,

    input  logic        launch,
    input  logic [4:0]  channel,
    input  logic [47:0] start_count,
    input  logic [47:0] end_count,
    input  logic [29:0] delay,
    input  logic [14:0] length,
    input  logic [31:0] carr_word,
    input  logic [31:0] code_word,
    output logic        written,            // pulse with the start command

    // REGISTER BUS OF THE LOOP ENGINE
    input  logic        host_sel,
    input  logic        host_we,
    input  logic [23:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic        engine_sel,
    output logic        engine_we,
    output logic [23:0] engine_addr,
    output logic [31:0] engine_wdata,
    input  logic        engine_ack
);

  localparam logic [1:0] IDLE = 2'd0, MULTIPLY = 2'd1, FINISH = 2'd2, WRITE = 2'd3;

  // CARRY FORWARD
  // prompt = code_word * delta mod L*2^32, one delta bit per cycle, with the
  // doubled operand reduced as it goes. The operand after two doublings is
  // 4*code_word mod L*2^32, the early replica's lead.
  logic [1:0]  step;
  logic [4:0]  bit_index;
  logic [31:0] delta;
  logic [47:0] arm;
  logic [46:0] modulus;
  logic [46:0] operand, prompt, lead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] early;                     // below L*2^32, so bit 46 is always zero
  logic [33:0] triple;                    // bits 32:1 are (3*fraction) >> 1
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] carr_operand, carr_phase;
  logic [47:0] prompt_sum, prompt_less, double, double_less;
  logic [47:0] early_sum, early_less;
  logic [4:0]  target;
  logic [31:0] code_base;
  logic [31:0] carr_base;

  assign prompt_sum  = {1'b0, prompt} + {1'b0, operand};
  assign prompt_less = prompt_sum - {1'b0, modulus};
  assign double      = {operand, 1'b0};
  assign double_less = double - {1'b0, modulus};
  assign early_sum   = {1'b0, prompt} + {1'b0, lead};
  assign early_less  = early_sum - {1'b0, modulus};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) step <= IDLE;
    else begin
      case (step)
        IDLE:     if (launch) step <= MULTIPLY;
        MULTIPLY: if (bit_index == 5'd31) step <= FINISH;
        FINISH:   step <= WRITE;
        default:  if (written) step <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
        arm          <= end_count + 48'(delay);
        delta        <= 32'(end_count + 48'(delay) - start_count);
        modulus      <= {length, 32'd0};
        operand      <= 47'(code_word);
        carr_operand <= carr_word;
        prompt       <= '0;
        carr_phase   <= '0;
        bit_index    <= '0;
        target       <= channel;
        code_base    <= code_word;
        carr_base    <= carr_word;
      end
      MULTIPLY: begin
        if (delta[bit_index]) begin
          prompt     <= prompt_less[47] ? prompt_sum[46:0] : prompt_less[46:0];
          carr_phase <= carr_phase + carr_operand;
        end
        operand      <= double_less[47] ? double[46:0] : double_less[46:0];
        carr_operand <= {carr_operand[30:0], 1'b0};
        if (bit_index == 5'd1) lead <= double_less[47] ? double[46:0] : double_less[46:0];
        bit_index    <= bit_index + 5'd1;
      end
      FINISH: early <= early_less[47] ? early_sum[46:0] : early_less[46:0];
      default: ;
    endcase
  end

  // REGISTER WRITES
  // A write goes out only when the loop engine has seen no host request for
  // four cycles, because the engine's register slave keeps one request's
  // address until its answer and a write behind a host read would replace it.
  logic [3:0]  write_index;
  logic [3:0]  host_recent;
  logic        gap;
  logic [5:0]  offset;
  logic [31:0] value;
  logic [31:0] sub_phase;
  logic        write_now;
  logic [2:0]  ack_mask;

  assign triple    = {2'b00, prompt[31:0]} + {1'b0, prompt[31:0], 1'b0};
  assign sub_phase = {prompt[32], 31'd0} + triple[32:1];

  always_comb begin
    case (write_index)
      4'd0:    begin offset = 6'h01; value = arm[31:0];                                end
      4'd1:    begin offset = 6'h02; value = {16'd0, arm[47:32]};                      end
      4'd2:    begin offset = 6'h04; value = carr_base;                                end
      4'd3:    begin offset = 6'h05; value = code_base;                                end
      4'd4:    begin offset = 6'h06; value = code_base + {1'b0, code_base[31:1]};      end
      4'd5:    begin offset = 6'h07; value = {18'd0, early[45:32]};                    end
      4'd6:    begin offset = 6'h08; value = early[31:0];                              end
      4'd7:    begin offset = 6'h09; value = sub_phase;                                end
      4'd8:    begin offset = 6'h0A; value = carr_phase;                               end
      default: begin offset = 6'h00; value = 32'd1;                                    end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) host_recent <= '0;
    else     host_recent <= {host_recent[2:0], host_sel};
  end

  assign gap       = !host_sel && host_recent == 4'd0;
  assign write_now = step == WRITE && gap && !written && !ack_mask[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_index <= '0;
      written     <= 1'b0;
      ack_mask    <= '0;
    end else begin
      written  <= 1'b0;
      ack_mask <= {ack_mask[1:0], write_now};
      if (step != WRITE) begin
        write_index <= '0;
      end else if (write_now) begin
        write_index <= write_index + 4'd1;
        if (write_index == 4'd9) written <= 1'b1;
      end
    end
  end

  // BUS MERGE
  // The engine answers a request three cycles after it, so the answers to
  // hand-off writes are kept from the host.
  assign engine_sel   = host_sel || write_now;
  assign engine_we    = write_now ? 1'b1 : host_we;
  assign engine_addr  = write_now ? 24'h001000 + {13'd0, target, offset} : host_addr;
  assign engine_wdata = write_now ? value : host_wdata;
  assign host_ack     = engine_ack && !ack_mask[2];

endmodule
