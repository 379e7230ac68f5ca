// Counter bank memory, a 256x32 single-port macro with its BIST port.
module sram_cnt (
  input  logic        clk,
  input  logic        rst_n,          // assertions only
  input  logic        bist_en,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

  // BIST PORT
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

`ifndef SYNTHESIS
  // BIST_EN SWITCHING
  // No access may be enabled in the cycle before or after a BIST_EN edge,
  // because the macro swaps its input muxes on that edge.
  logic any_men;
  logic any_men_last;
  logic bist_en_last;

  assign any_men = men | bist_men;

  // The check starts with the first reset, so a random power-up state is not judged.
  logic armed = 1'b0;

  always @(posedge clk) if (!rst_n) armed <= 1'b1;

  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
    any_men_last <= any_men;
    if (armed && rst_n && bist_en_last !== 1'bx && bist_en !== bist_en_last)
      assert (!any_men && !any_men_last)
        else $error("sram_cnt: port enabled next to a BIST_EN edge");
  end
`endif

endmodule
