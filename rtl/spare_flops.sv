// Spare registers for metal-only changes: one per spare cell cluster, clocked by clk and cleared by the core reset.
module spare_flops #(
  parameter int COUNT = 70
) (
  input  logic clk,
  input  logic rst_n
);

  // Nothing reads these registers. Synthesis keeps them, the layout sets
  // one down in each spare cluster with its data input on the cluster's
  // tie, and scan stitching puts each on a chain. A later change takes one
  // by giving it a data input and loads beside its chain link.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [COUNT-1:0] spare_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_q <= '0;
    end else begin
      spare_q <= '0;
    end
  end

endmodule
