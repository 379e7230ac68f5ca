module haramosh (clk);
 input clk;

 wire d;
 wire q;

 sg13g2_sdfrbpq_1 \u_core.u_regs.word[0]$_DFF_PN0_  (.CLK(clk),
    .D(d),
    .Q(q));
 sg13g2_inv_1 _1_ (.A(q),
    .Y(d));
endmodule
