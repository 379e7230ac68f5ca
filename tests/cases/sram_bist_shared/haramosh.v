module haramosh (clk,
    rst_n);
 input clk;
 input rst_n;

 wire addr;
 wire din;
 wire men;
 wire wen;
 wire read_men;
 wire read_addr;
 wire bist_en;
 wire bist_din;
 wire [15:0] dout;
 wire [15:0] bist_dout;
 wire [15:0] dout_1;
 wire [15:0] bist_dout_1;
 wire low;
 wire high;

 sg13g2_tielo \u_core.u_es0.u_mem_low  (.L_LO(low));
 sg13g2_tiehi \u_core.u_es0.u_mem_high  (.L_HI(high));

 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.a_addr[0]$_DFF_PN0_  (.Q(addr),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(low),
    .D(addr),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.a_din[0]$_DFF_PN0_  (.Q(din),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(addr),
    .D(din),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.a_men$_DFF_PN0_  (.Q(men),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(din),
    .D(men),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.a_wen$_DFF_PN0_  (.Q(wen),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(men),
    .D(wen),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.b_men$_DFF_PN0_  (.Q(read_men),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(wen),
    .D(read_men),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.b_addr[0]$_DFF_PN0_  (.Q(read_addr),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(read_men),
    .D(read_addr),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.u_mbist.bist_en$_DFF_PN0_  (.Q(bist_en),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(read_addr),
    .D(bist_en),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_march_es[0].u_march.a_bist_din[3]$_DFF_PN0_  (.Q(bist_din),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(bist_en),
    .D(bist_din),
    .SCE(low));

 RM_IHPSG13_2P_256x16_c2_bm_bist \u_core.u_es0.u_mem  (.A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(low),
    .A_ADDR({addr, addr, addr, addr, addr, addr, addr, addr}),
    .A_DIN({din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din}),
    .A_DLY(high),
    .A_DOUT(bist_dout),
    .A_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .A_BIST_DIN({bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din,
        bist_din, bist_din, bist_din, bist_din, bist_din, bist_din}),
    .A_BIST_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .B_CLK(clk),
    .B_MEN(read_men),
    .B_WEN(low),
    .B_REN(read_men),
    .B_ADDR({read_addr, read_addr, read_addr, read_addr, read_addr, read_addr, read_addr, read_addr}),
    .B_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_DLY(high),
    .B_DOUT(dout),
    .B_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(low),
    .B_BIST_WEN(low),
    .B_BIST_REN(low),
    .B_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .B_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_BIST_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}));

 sg13g2_sdfrbpq_1 \u_core.g_store[0].u_es_ctrl.capture[0]$_DFF_P_  (.Q(),
    .CLK(clk),
    .RESET_B(high),
    .SCD(bist_din),
    .D(dout[0]),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_march_es[0].u_march.a_capture[0]$_DFF_P_  (.Q(),
    .CLK(clk),
    .RESET_B(high),
    .SCD(bist_din),
    .D(bist_dout[0]),
    .SCE(low));
 RM_IHPSG13_2P_256x16_c2_bm_bist \u_core.u_es1.u_mem  (.A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(low),
    .A_ADDR({addr, addr, addr, addr, addr, addr, addr, addr}),
    .A_DIN({din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din}),
    .A_DLY(high),
    .A_DOUT(bist_dout_1),
    .A_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .A_BIST_DIN({bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din, bist_din,
        bist_din, bist_din, bist_din, bist_din, bist_din, bist_din}),
    .A_BIST_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .B_CLK(clk),
    .B_MEN(read_men),
    .B_WEN(low),
    .B_REN(read_men),
    .B_ADDR({read_addr, read_addr, read_addr, read_addr, read_addr, read_addr, read_addr, read_addr}),
    .B_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_DLY(high),
    .B_DOUT(dout_1),
    .B_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(low),
    .B_BIST_WEN(low),
    .B_BIST_REN(low),
    .B_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .B_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_BIST_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}));

 sg13g2_sdfrbpq_1 \u_core.g_store[1].u_es_ctrl.capture[0]$_DFF_P_  (.Q(),
    .CLK(clk),
    .RESET_B(high),
    .SCD(bist_din),
    .D(dout_1[0]),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_core.g_march_es[1].u_march.a_capture[0]$_DFF_P_  (.Q(),
    .CLK(clk),
    .RESET_B(high),
    .SCD(bist_din),
    .D(bist_dout_1[0]),
    .SCE(low));
endmodule
