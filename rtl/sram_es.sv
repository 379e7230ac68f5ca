// Elastic store memory, a 256x16 two-port macro with its BIST port.
module sram_es (
  input  logic        clk,
  input  logic        rst_n,          // assertions only
  input  logic        bist_en,

  // FUNCTIONAL PORTS
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [15:0] b_dout,

  // BIST PORTS
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [15:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [15:0] b_bist_din,
  output logic [15:0] a_dout
);

  RM_IHPSG13_2P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({16{1'b1}})
  );

`ifndef SYNTHESIS
  // BIST_EN SWITCHING
  // No port may be enabled in the cycle before or after a BIST_EN edge,
  // because the macro swaps its input muxes on that edge.
  logic any_men;
  logic any_men_last;
  logic bist_en_last;

  assign any_men = a_men | b_men | a_bist_men | b_bist_men;

  // The check starts with the first reset, so a random power-up state is not judged.
  logic armed = 1'b0;

  always @(posedge clk) if (!rst_n) armed <= 1'b1;

  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
    any_men_last <= any_men;
    if (armed && rst_n && bist_en_last !== 1'bx && bist_en !== bist_en_last)
      assert (!any_men && !any_men_last)
        else $error("sram_es: port enabled next to a BIST_EN edge");
  end
`endif

endmodule
