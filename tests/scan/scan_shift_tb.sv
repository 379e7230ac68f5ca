// Shifts a pseudo-random pattern through all eight scan chains of the chip netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

    localparam real PERIOD = 40.0;             // 25 MHz shift clock
    localparam int RESET_CYCLES = 30;          // 1.2 us of rst_n low
    localparam int EXTRA_CYCLES = 300;         // pattern bits seen at every scan out
    localparam int CYCLES = LONGEST + EXTRA_CYCLES;

    // PORTS
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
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

    always #(PERIOD / 2) clk = ~clk;

    // CHAIN STATE
    logic flop_q [8][1:LONGEST];
    logic flop_clock [8][1:LONGEST];
    int delay [8][0:LONGEST];                  // cycles from driving a bit to seeing it at flop p
    logic driven [8][0:CYCLES-1];
    logic [30:0] prbs [8];

`include "scan_probes.svh"

    function automatic void drive_scan_in(int chain, logic value);
        case (chain)
            0, 1, 2: ds3_rdata[chain] = value;
            3, 4, 5: ds3_los[chain - 3] = value;
            6: spi_csn = value;
            7: spi_mosi = value;
        endcase
    endfunction

    int errors = 0;
    int compared [8];
    int mismatches [8];
    int leading_falling [8];

    initial begin
        // RESET IN TEST MODE
        repeat (RESET_CYCLES) @(posedge clk);
        #2 rst_n = 1'b1;

        // CLOCK EDGE OF EVERY FLOP
        // The flops are sampled while clk is high: a flop on the inverted clock then reads 0 on its clock pin.
        @(posedge clk);
        #10 read_flops();
        for (int i = 0; i < 8; i++) begin
            automatic bit previous_falling = 1'b0;
            delay[i][0] = 1;
            leading_falling[i] = 0;
            for (int p = 1; p <= LENGTH[i]; p++) begin
                automatic bit falling = flop_clock[i][p] === 1'b0;
                if (flop_clock[i][p] !== 1'b0 && flop_clock[i][p] !== 1'b1) begin
                    $error("chain %0d flop %0d: clock pin is %b", i, p, flop_clock[i][p]);
                    errors++;
                end
                if (falling && p == leading_falling[i] + 1) begin
                    leading_falling[i]++;
                end else if (falling) begin
                    $error("chain %0d flop %0d: falling-edge flop after a rising-edge one", i, p);
                    errors++;
                end
                delay[i][p] = delay[i][p - 1] + ((falling && !previous_falling) ? 0 : 1);
                previous_falling = falling;
            end
            prbs[i] = 31'h1234567 * (i + 3);
        end

        // SHIFT
        // The scan out is sampled just before each rising edge and must show the bit driven as many cycles
        // back as the chain is long, or one cycle less where the chain starts on falling-edge flops, which
        // take their bit in the cycle that drives it.
        for (int n = 0; n < CYCLES; n++) begin
            @(posedge clk);
            #2;
            for (int i = 0; i < 8; i++) begin
                prbs[i] = {prbs[i][29:0], prbs[i][30] ^ prbs[i][27]};
                driven[i][n] = prbs[i][0];
                drive_scan_in(i, driven[i][n]);
            end
            #(PERIOD - 4);
            for (int i = 0; i < 8; i++) begin
                automatic int source = n + 1 - delay[i][LENGTH[i]];
                if (source >= 0) begin
                    compared[i]++;
                    if (add_data[i] !== driven[i][source]) begin
                        if (mismatches[i] < 5) begin
                            $display("chain %0d cycle %0d: add_data[%0d] = %b, expected %b", i, n, i, add_data[i],
                                     driven[i][source]);
                        end
                        mismatches[i]++;
                    end
                end
            end
        end

        // CHAIN CONTENT
        // Every flop must hold the bit that its place in the chain report gives, so swapped flops fail too.
        read_flops();
        for (int i = 0; i < 8; i++) begin
            automatic int wrong = 0;
            for (int p = 1; p <= LENGTH[i]; p++) begin
                if (flop_q[i][p] !== driven[i][CYCLES - delay[i][p]]) begin
                    if (wrong < 5) begin
                        $display("chain %0d flop %0d holds %b, expected %b", i, p, flop_q[i][p],
                                 driven[i][CYCLES - delay[i][p]]);
                    end
                    wrong++;
                end
            end
            $display("chain %0d: length %0d, %0d falling-edge flops first, latency %0d shift cycles, %0d bits compared, %0d mismatches, %0d flops out of place",
                     i, LENGTH[i], leading_falling[i], delay[i][LENGTH[i]] - 1, compared[i], mismatches[i], wrong);
            if (mismatches[i] > 0 || wrong > 0 || compared[i] < EXTRA_CYCLES) begin
                errors++;
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
