// Reset synchroniser with asynchronous assertion and a test-mode bypass.
module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic srst_n
);

  logic meta;
  logic sync_n;

  // SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta   <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_n <= meta;
    end
  end

  // TEST BYPASS
  // A kit mux keeps the bypass as one cell that scan can control from the
  // reset pin. test_mode only changes while the chip is held in reset, and a
  // mux2 with a steady select passes its selected input without a glitch.
  sg13g2_mux2_2 u_bypass (
    .A0 (sync_n),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (srst_n)
  );

endmodule
