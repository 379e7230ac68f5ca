`timescale 1ns/1ps
module los_reset_tb;

  localparam real CLK_NS  = 7.142;
  localparam real RCLK_NS = 22.353;
  localparam real ACLK_NS = 51.44;
  localparam real MIN_RESET_NS = 1000.0;
  localparam real MBIST_NS = 29000.0;
  localparam int  ACCESS_CYCLES = 6;     // request toggle to read data, with margin
  localparam int  LEAD = 4;              // sweep cycles ahead of the release
  localparam int  TAIL = 6;              // sweep cycles after it

  localparam logic [14:0] CONTROL    = 15'h001;
  localparam logic [14:0] STATUS     = 15'h002;
  localparam logic [14:0] ALARM      = 15'h003;

  localparam int KIND_PORT  = 0;
  localparam int KIND_MBIST = 1;
  localparam int KIND_CHIP  = 2;

  // CLOCKS
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #4.0;
    forever #(RCLK_NS / 2.0) rclk = ~rclk;
  end

  initial begin
    #10.0;
    forever #(ACLK_NS / 2.0) aclk = ~aclk;
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic        mbist_reset = 1'b0;
  logic [2:0]  los = 3'b000;
  logic        req_toggle = 1'b0;
  logic        req_read = 1'b0;
  logic [14:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [31:0] rd_data;
  logic [2:0]  port_reset;
  logic        bus_reset;
  logic [2:0]  rclk_m;
  logic        core_rst_n;
  logic [2:0]  port_rst_n;
  logic [2:0]  rclk_rst_n;
  logic [2:0]  los_sync;
  logic        irq_n;

  clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .rclk            ({3{rclk}}),
    .aclk            (aclk),
    .sck             (1'b0),
    .port_reset      (port_reset),
    .bus_reset       (bus_reset),
    .mbist_reset     (mbist_reset),
    .cnt_strobe      (1'b0),
    .spi_csn         (1'b1),
    .rclk_m          (rclk_m),
    .aclk_m          (),
    .sck_m           (),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .bus_rst_n       (),
    .rclk_rst_n      (rclk_rst_n),
    .aclk_rst_n      (),
    .aclk_out_rst_n  (),
    .cnt_strobe_sync (),
    .spi_csn_m       ()
  );

  for (genvar p = 0; p < 3; p++) begin : g_port
    ds3_rx u_rx (
      .rclk       (rclk_m[p]),
      .rclk_rst_n (rclk_rst_n[p]),
      .rdata      (1'b0),
      .los        (los[p]),
      .clk        (clk),
      .rst_n      (port_rst_n[p]),
      .bit_valid  (),
      .bit_data   (),
      .los_sync   (los_sync[p])
    );
  end

  regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .req_toggle   (req_toggle),
    .req_read     (req_read),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rd_data      (rd_data),
    .los          (los_sync),
    .ds3_oof      (3'b000),
    .ds2_oof      (21'b0),
    .aligned      (1'b0),
    .mark_err     (1'b0),
    .slip         (1'b0),
    .mbist_busy   (1'b0),
    .mbist_done   (1'b0),
    .mbist_fail   (8'b0),
    .mbist_cycles (16'b0),
    .port_reset   (port_reset),
    .bus_reset    (bus_reset),
    .mbist_start  (),
    .j1_trace     (),
    .irq_n        (irq_n),
    .cnt_rd_req   (),
    .cnt_rd_chan  (),
    .cnt_rd_ack   (1'b0),
    .cnt_rd_data  (32'b0)
  );

  // RESULT
  int    errors;
  string step = "start";

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns  los_reset_tb: %s: %s", $realtime, step, message);
  endfunction

  // STATUS LOS AGAINST THE PIN
  // Once the pin has held for three CLK edges, the synchronised LOS, which
  // STATUS reads, must show it, whatever reset is in effect. Each stretch
  // that differs counts once.
  logic [2:0] pin_at [3];
  logic [2:0] differs = '0;
  int         edges;

  always @(posedge clk) begin
    pin_at[2] = pin_at[1];
    pin_at[1] = pin_at[0];
    pin_at[0] = los;
    edges++;
  end

  always @(negedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (edges > 3 && pin_at[0][p] == pin_at[1][p] && pin_at[1][p] == pin_at[2][p] && los_sync[p] !== pin_at[0][p]) begin
        if (!differs[p])
          error($sformatf("LOS %0d synchronised as %b with the pin at %b for three cycles (core reset %b, port reset %b)",
                          p, los_sync[p], pin_at[0][p], !core_rst_n, !port_rst_n[p]));
        differs[p] = 1'b1;
      end else begin
        differs[p] = 1'b0;
      end
    end
  end

  // ALARM MODEL
  // A rise of the pin sets ALARM bit n once rst_n has been released for a
  // few cycles. A rise while rst_n is low, or a pin already high at any
  // release, sets nothing. Rises close to the release of rst_n may go
  // either way.
  bit  must_set [3];
  bit  may_set [3];
  real chip_release_ns = -1.0e9;

  always @(negedge rst_n) begin
    req_toggle = 1'b0;
    must_set = '{default: 1'b0};
    may_set = '{default: 1'b0};
  end

  always @(posedge rst_n)
    chip_release_ns = $realtime;

  // Pins change 2 ns after a CLK edge
  task automatic set_los(int p, bit value);
    if (value && !los[p] && rst_n) begin
      if ($realtime - chip_release_ns < 4.0 * CLK_NS)
        may_set[p] = 1'b1;
      else
        must_set[p] = 1'b1;
    end
    los[p] = value;
  endtask

  task automatic clk_edges(int count);
    repeat (count) @(posedge clk);
    #2.0;
  endtask

  // REGISTER ACCESS
  // Issued between CLK edges with its fields held, as the SPI side does
  task automatic access(bit read, logic [14:0] address, logic [31:0] data, output logic [31:0] value);
    req_read = read;
    req_addr = address;
    req_wdata = data;
    req_toggle = ~req_toggle;
    repeat (ACCESS_CYCLES) @(posedge clk);
    #1.0;
    value = rd_data;
    #1.0;
  endtask

  task automatic write(logic [14:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b0, address, data, unused);
  endtask

  task automatic clear_alarms();
    write(ALARM, 32'h7);
    must_set = '{default: 1'b0};
    may_set = '{default: 1'b0};
  endtask

  task automatic check_status(string when);
    logic [31:0] value;
    access(1'b1, STATUS, '0, value);
    if (value[2:0] !== los)
      error($sformatf("STATUS los %b %s, pins %b", value[2:0], when, los));
  endtask

  task automatic check_alarm(string when);
    logic [31:0] value;
    access(1'b1, ALARM, '0, value);
    for (int p = 0; p < 3; p++) begin
      if (value[p] && !must_set[p] && !may_set[p])
        error($sformatf("ALARM bit %0d set %s without a LOS rise since the last clear", p, when));
      if (!value[p] && must_set[p])
        error($sformatf("ALARM bit %0d clear %s, after a rise of LOS %0d", p, when, p));
    end
  endtask

  // RESETS
  // A port reset is set and cleared through CONTROL. The MBIST reset and
  // rst_n are driven between CLK edges.
  task automatic assert_reset(int kind, logic [2:0] ports);
    case (kind)
      KIND_PORT:  write(CONTROL, 32'(ports));
      KIND_MBIST: begin
        mbist_reset = 1'b1;
        clk_edges(4);
      end
      default: begin
        rst_n = 1'b0;
        clk_edges(1);
      end
    endcase
  endtask

  task automatic release_reset(int kind);
    case (kind)
      KIND_PORT:  begin
        req_read = 1'b0;
        req_addr = CONTROL;
        req_wdata = '0;
        req_toggle = ~req_toggle;
      end
      KIND_MBIST: mbist_reset = 1'b0;
      default:    rst_n = 1'b1;
    endcase
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      KIND_PORT:  return "port reset";
      KIND_MBIST: return "MBIST reset";
      default:    return "rst_n";
    endcase
  endfunction

  // Cycles from the release action to the rising edge of port_rst_n
  int release_cycles [3];

  task automatic measure_release(int kind);
    int cycles = 0;
    assert_reset(kind, 3'b111);
    #(MIN_RESET_NS);
    @(posedge clk);
    #1.0;
    release_reset(kind);
    while (port_rst_n[0] !== 1'b1 && cycles < 40) begin
      @(posedge clk);
      #0.5;
      cycles++;
    end
    release_cycles[kind] = cycles;
    if (cycles == 40)
      error($sformatf("%s: port 0 not released", kind_name(kind)));
    clk_edges(ACCESS_CYCLES);
    if (kind == KIND_CHIP)
      clk_edges(4);
  endtask

  // LOS HELD HIGH ACROSS A RESET
  // Ports 0 and 1 hold LOS high, port 2 low. STATUS is read during the
  // reset where the registers run, and again in the first cycle after the
  // release, then ALARM once the release has passed.
  task automatic held_across(int kind, real length_ns);
    logic [31:0] value;
    step = $sformatf("LOS held high across a %s of %0.0f ns", kind_name(kind), length_ns);
    set_los(0, 1'b1);
    set_los(1, 1'b1);
    set_los(2, 1'b0);
    clk_edges(4);
    clear_alarms();
    assert_reset(kind, 3'b011);
    if (kind != KIND_CHIP)
      check_status("during the reset");
    #(length_ns);
    @(posedge clk);
    #1.0;
    release_reset(kind);
    while (kind != KIND_CHIP && port_rst_n[0] !== 1'b1) begin
      @(posedge clk);
      #1.0;
    end
    access(1'b1, STATUS, '0, value);
    if (value[2:0] !== los)
      error($sformatf("STATUS los %b read in the first cycle after the release, pins %b", value[2:0], los));
    clk_edges(10);
    check_alarm("after the release");
    set_los(0, 1'b0);
    set_los(1, 1'b0);
    clk_edges(4);
  endtask

  // LOS RISING AND FALLING INSIDE A PORT RESET
  task automatic pulse_inside(int kind);
    step = $sformatf("LOS 1 rising and falling inside a %s", kind_name(kind));
    clear_alarms();
    assert_reset(kind, 3'b010);
    clk_edges(8);
    set_los(1, 1'b1);
    clk_edges(8);
    check_status("with LOS high in the reset");
    check_alarm("in the reset, LOS high");
    set_los(1, 1'b0);
    clk_edges(4);
    check_status("with LOS low again in the reset");
    check_alarm("in the reset, LOS low again");
    #(MIN_RESET_NS);
    @(posedge clk);
    #1.0;
    release_reset(kind);
    clk_edges(release_cycles[kind] + 8);
    check_alarm("after the release");
  endtask

  // LOS EDGES AROUND THE RELEASE
  // Port 0 rises and port 1 falls at one cycle of the sweep, port 2 holds
  // high throughout. The release action comes LEAD cycles into the sweep.
  task automatic sweep(int kind);
    int last = LEAD + release_cycles[kind] + TAIL;
    for (int k = 0; k <= last; k++) begin
      step = $sformatf("%s, LOS 0 rising and LOS 1 falling %0d cycles from the release", kind_name(kind),
                       k - LEAD - release_cycles[kind]);
      set_los(0, 1'b0);
      set_los(1, 1'b1);
      set_los(2, 1'b1);
      clk_edges(4);
      clear_alarms();
      assert_reset(kind, 3'b111);
      #(MIN_RESET_NS);
      @(posedge clk);
      fork
        begin
          #1.0;
          repeat (LEAD) @(posedge clk);
          #1.0;
          release_reset(kind);
        end
        begin
          repeat (k) @(posedge clk);
          #2.0;
          set_los(0, 1'b1);
          set_los(1, 1'b0);
        end
      join
      clk_edges(last - k + 4);
      if (port_rst_n !== 3'b111 || core_rst_n !== 1'b1)
        error("ports still in reset after the sweep");
      clk_edges(4);
      check_status("after the release");
      check_alarm("after the release");
    end
  endtask

  // RESETS TOGETHER
  // A port reset across an MBIST run, a chip reset inside a port and bus
  // reset, and a chip reset inside an MBIST run, LOS high on every port.
  task automatic together();
    logic [31:0] value;
    step = "MBIST run inside a port reset of port 0";
    set_los(0, 1'b1);
    set_los(1, 1'b1);
    set_los(2, 1'b1);
    clk_edges(4);
    clear_alarms();
    assert_reset(KIND_PORT, 3'b001);
    assert_reset(KIND_MBIST, 3'b111);
    check_status("in the MBIST run");
    #(MIN_RESET_NS);
    @(posedge clk);
    #1.0;
    release_reset(KIND_MBIST);
    clk_edges(release_cycles[KIND_MBIST] + 4);
    if (port_rst_n !== 3'b110)
      error($sformatf("port resets %b after the MBIST run, port 0 must stay held", ~port_rst_n));
    check_status("after the MBIST run, port 0 held");
    check_alarm("after the MBIST run, port 0 held");
    write(CONTROL, 32'h0);
    check_status("after CONTROL released port 0");
    clk_edges(4);
    check_alarm("after CONTROL released port 0");

    step = "rst_n inside port and bus resets";
    write(CONTROL, 32'hF);
    check_status("in the port and bus resets");
    assert_reset(KIND_CHIP, 3'b111);
    #(MIN_RESET_NS);
    @(posedge clk);
    #1.0;
    release_reset(KIND_CHIP);
    access(1'b1, CONTROL, '0, value);
    if (value[3:0] !== 4'h0)
      error($sformatf("CONTROL 0x%h after rst_n", value[3:0]));
    check_status("after rst_n");
    check_alarm("after rst_n");

    // rst_n also resets the MBIST controller, which ends the run
    step = "rst_n inside an MBIST run";
    assert_reset(KIND_MBIST, 3'b111);
    check_status("in the MBIST run");
    rst_n = 1'b0;
    mbist_reset = 1'b0;
    #(MIN_RESET_NS);
    @(posedge clk);
    #1.0;
    release_reset(KIND_CHIP);
    check_status("in the first cycle after rst_n");
    clk_edges(4);
    check_alarm("after rst_n");
    for (int p = 0; p < 3; p++)
      set_los(p, 1'b0);
    clk_edges(4);
  endtask

  // MAIN
  initial begin
    #(200.0 * 1000.0);
    $fatal(1, "los_reset_tb FAILED, still running after 200 us");
  end

  initial begin
    #0.5;
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    clk_edges(1);
    rst_n = 1'b1;
    clk_edges(8);

    for (int kind = 0; kind < 3; kind++)
      measure_release(kind);
    step = "release";
    if (release_cycles[KIND_CHIP] == 0 || release_cycles[KIND_PORT] <= release_cycles[KIND_MBIST])
      error($sformatf("release takes %0d cycles after CONTROL, %0d after MBIST, %0d after rst_n",
                      release_cycles[KIND_PORT], release_cycles[KIND_MBIST], release_cycles[KIND_CHIP]));

    for (int kind = 0; kind < 3; kind++)
      held_across(kind, MIN_RESET_NS);
    held_across(KIND_MBIST, MBIST_NS);
    pulse_inside(KIND_PORT);
    pulse_inside(KIND_MBIST);
    for (int kind = 0; kind < 3; kind++)
      sweep(kind);
    together();

    if (errors != 0)
      $fatal(1, "los_reset_tb FAILED with %0d errors", errors);
    $display("los_reset_tb PASSED, releases %0d cycles after CONTROL, %0d after MBIST, %0d after rst_n",
             release_cycles[KIND_PORT], release_cycles[KIND_MBIST], release_cycles[KIND_CHIP]);
    $finish;
  end

endmodule
