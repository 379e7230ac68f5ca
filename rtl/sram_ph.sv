// Phase memory of the smoother, 256 x 32 two-port macro with BIST pins.
module sram_ph (
  input  logic        clk,
  input  logic        rst_n,          // assertions only

  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,

  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  output logic [31:0] a_dout
);

  // MACRO
  // Port A only writes and port B only reads in functional mode.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

`ifndef SYNTHESIS
  // CHECKS
  // Each check fails only on a known violation (!== 1'b1), so the unknown
  // pin values before the first reset pass.
  logic any_men;

  assign any_men = a_men || b_men || a_bist_men || b_bist_men;

  // The checks start with the first reset, so a random power-up state is not judged.
  logic armed = 1'b0;

  always @(posedge clk) if (!rst_n) armed <= 1'b1;

  // Every port must be idle at the edge before and the edge after a change
  // of BIST_EN, because the macro switches its input muxes on that pin.
  bist_switch_idle: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    (bist_en != $past(bist_en) && (any_men || $past(any_men))) !== 1'b1);

  // The macro has no read-write conflict handling on one word.
  no_conflict: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    (a_men && b_men && a_addr == b_addr) !== 1'b1);

  no_bist_conflict: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    (bist_en && a_bist_men && b_bist_men && (a_bist_wen || b_bist_wen) &&
     a_bist_addr == b_bist_addr) !== 1'b1);
`endif

endmodule
