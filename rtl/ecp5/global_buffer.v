// Global network buffer for a high-fanout reset.
module global_buffer (
    input  wire in,
    output wire out
);

  DCCA buffer (
      .CLKI (in),
      .CE   (1'b1),
      .CLKO (out)
  );

endmodule
