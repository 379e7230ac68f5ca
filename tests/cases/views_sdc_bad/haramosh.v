module haramosh (clk,
    data,
    q);
 input clk;
 input data;
 output q;

 wire high;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 q_reg (.CLK(clk),
    .D(data),
    .RESET_B(high),
    .Q(q));
endmodule
