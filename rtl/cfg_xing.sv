// Mirror of a slowly changing configuration word into another clock domain.
module cfg_xing #(
    parameter int WIDTH = 32,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             source_clk,
    input  logic             source_rst,
    input  logic [WIDTH-1:0] source_data,
    input  logic             dest_clk,
    input  logic             dest_rst,
    output logic [WIDTH-1:0] dest_data
);

  // The word is resent after every completed handshake, so a reset on either
  // side heals within a few cycles of the slower clock.

  logic             acknowledge;

  // SOURCE SIDE
  logic             request;
  logic [WIDTH-1:0] held;
  logic [2:0]       ack_sync;

  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) ack_sync <= '0;
    else            ack_sync <= {ack_sync[1:0], acknowledge};
  end

  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      request <= 1'b0;
      held    <= RESET_VALUE;
    end else if (ack_sync[2] == request) begin
      held    <= source_data;
      request <= ~request;
    end
  end

  // DESTINATION SIDE
  logic [1:0] request_sync;

  always_ff @(posedge dest_clk or posedge dest_rst) begin
    if (dest_rst) request_sync <= '0;
    else          request_sync <= {request_sync[0], request};
  end

  always_ff @(posedge dest_clk or posedge dest_rst) begin
    if (dest_rst) begin
      acknowledge <= 1'b0;
      dest_data   <= RESET_VALUE;
    end else if (request_sync[1] != acknowledge) begin
      acknowledge <= request_sync[1];
      dest_data   <= held;
    end
  end

endmodule
