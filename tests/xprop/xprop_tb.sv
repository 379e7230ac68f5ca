// Four-state reset test of the chip: no control output and no memory enable may be unknown after reset.
`timescale 1ns/1ps

module xprop_tb;

`include "xprop_setup.svh"

    localparam real RESET_NS = 1000.0;         // minimum rst_n low time
    localparam real RUN_NS = 20000.0;
    localparam real SETTLE_NS = 0.01;

    // PORTS
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [2:0] ds3_rclk = '0;
    logic [2:0] ds3_rdata = '0;
    logic [2:0] ds3_los = '0;
    logic add_aclk = 1'b0;
    logic add_mark = 1'b0;
    logic spi_sck = 1'b0;
    logic spi_csn = 1'b1;
    logic spi_mosi = 1'b0;
    logic cnt_strobe = 1'b0;
    wire [7:0] add_data;
    wire add_par;
    wire add_pl;
    wire add_v1;
    wire spi_miso;
    wire irq_n;

    haramosh dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .ds3_rclk0(ds3_rclk[0]),
        .ds3_rclk1(ds3_rclk[1]),
        .ds3_rclk2(ds3_rclk[2]),
        .ds3_rdata0(ds3_rdata[0]),
        .ds3_rdata1(ds3_rdata[1]),
        .ds3_rdata2(ds3_rdata[2]),
        .ds3_los0(ds3_los[0]),
        .ds3_los1(ds3_los[1]),
        .ds3_los2(ds3_los[2]),
        .add_aclk(add_aclk),
        .add_mark(add_mark),
        .add_data(add_data),
        .add_par(add_par),
        .add_pl(add_pl),
        .add_v1(add_v1),
        .spi_sck(spi_sck),
        .spi_csn(spi_csn),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .cnt_strobe(cnt_strobe),
        .irq_n(irq_n)
    );

    // CLOCKS
    // The line clocks start at different phases, since every clock is asynchronous to the others.
    always #(CLK_PERIOD / 2) clk = ~clk;
    initial #1.3 forever #(RCLK_PERIOD / 2) ds3_rclk[0] = ~ds3_rclk[0];
    initial #5.9 forever #(RCLK_PERIOD / 2) ds3_rclk[1] = ~ds3_rclk[1];
    initial #9.4 forever #(RCLK_PERIOD / 2) ds3_rclk[2] = ~ds3_rclk[2];
    initial #3.7 forever #(ACLK_PERIOD / 2) add_aclk = ~add_aclk;
    initial #2.2 forever #(SCK_PERIOD / 2) spi_sck = ~spi_sck;

    // DS3 LINES
    for (genvar port = 0; port < 3; port++) begin : g_line
        logic [22:0] prbs = 23'h5a5a5 + port;
        always @(posedge ds3_rclk[port]) begin
            prbs <= {prbs[21:0], prbs[22] ^ prbs[17]};
            ds3_rdata[port] <= #5 prbs[22];
        end
    end

    // WATCHED SIGNALS
    localparam int OUTPUTS = 13;
    localparam string OUTPUT_NAMES [OUTPUTS] = '{
        "irq_n", "spi_miso", "add_v1", "add_pl", "add_par", "add_data[7]", "add_data[6]", "add_data[5]",
        "add_data[4]", "add_data[3]", "add_data[2]", "add_data[1]", "add_data[0]"
    };
    wire [OUTPUTS-1:0] outputs = {irq_n, spi_miso, add_v1, add_pl, add_par, add_data};

    logic released = 1'b0;
    int unknown_events = 0;
    int checks = 0;

    bit reported [string];

    function automatic void report_unknown(string name, logic value);
        if (!reported.exists(name)) begin
            $display("%0.3f ns: %s is %b", $realtime, name, value);
            reported[name] = 1'b1;
        end
        unknown_events++;
    endfunction

    function automatic void check_known();
        checks++;
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
            if ($isunknown(outputs[OUTPUTS - 1 - bit_index])) begin
                report_unknown(OUTPUT_NAMES[bit_index], outputs[OUTPUTS - 1 - bit_index]);
            end
        end
        for (int control = 0; control < CONTROLS; control++) begin
            if ($isunknown(memory_controls[control])) begin
                report_unknown(CONTROL_NAMES[control], memory_controls[control]);
            end
        end
    endfunction

    // A value is judged once it has stood for SETTLE_NS, and on every edge of clk in between.
    always @(outputs or memory_controls) begin
        if (released) begin
            #(SETTLE_NS) check_known();
        end
    end

    always @(clk) begin
        if (released) begin
            check_known();
        end
    end

    // RESET AND RUN
    initial begin
        #(RESET_NS) rst_n = 1'b1;
        released = 1'b1;
        check_known();
        #(RUN_NS);
        $display("after reset: %0d checks over %0.1f us, %0d unknown values on %0d signals", checks, RUN_NS / 1000.0,
                 unknown_events, reported.num());
        if (unknown_events == 0 && checks > 0) begin
            $display("XPROP PASS");
        end else begin
            $error("XPROP FAIL");
        end
        $finish;
    end

endmodule
