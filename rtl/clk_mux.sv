// Static clock select on a single kit mux cell.
module clk_mux (
  input  logic sel,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  // sel = 1 picks clk1
  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
