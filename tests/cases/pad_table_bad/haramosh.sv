// Chip top with one bidirectional pad, a cell the pad table does not know.
module haramosh (
  inout  wire data
);

  pad_bidir u_pad_data (.pad (data));

endmodule
