`timescale 1ns/1ps
module add_if_reset_tb;
  import haramosh_pkg::*;

  localparam real CLK_NS  = 7.142;
  localparam real ACLK_NS = 51.44;
  localparam real MIN_RESET_NS = 1000.0;
  localparam real MBIST_NS = 29000.0;
  localparam real MARK_DELAY_NS = 5.0;
  localparam real SETUP_NS = 1.0;          // a reset this close before an edge may or may not idle its byte
  localparam int  MAPPER_STAGES = 13;      // request to byte, as in the mapper
  localparam int  PLACEMENTS = 36;         // CLK cycles in five ACLK periods
  localparam int  PHASES = 20;             // bus and MBIST resets across the ACLK period
  localparam int  PHASE_BINS = 16;
  localparam logic [10:0] IDLE = {8'h00, 1'b1, 1'b0, 1'b0};

  localparam logic [3:0] BUS   = 4'b0001;
  localparam logic [3:0] MBIST = 4'b0010;
  localparam logic [3:0] PORT  = 4'b0100;
  localparam logic [3:0] CHIP  = 4'b1000;

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #10.0;
    forever #(ACLK_NS / 2.0) aclk = ~aclk;
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic [2:0]  port_reset = '0;
  logic        bus_reset = 1'b0;
  logic        mbist_reset = 1'b0;
  logic        add_mark = 1'b0;
  logic        aclk_m;
  logic        core_rst_n;
  logic        bus_rst_n;
  logic        aclk_rst_n;
  logic        out_rst_n;
  logic [7:0]  add_data;
  logic        add_par;
  logic        add_pl;
  logic        add_v1;

  logic        req_valid;
  logic [11:0] req_slot;
  logic [1:0]  req_phase;
  logic [3:0]  req_frame;
  logic        out_valid;
  logic [11:0] out_slot;
  logic [7:0]  out_data;
  logic        out_pl;
  logic        out_v1;

  clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .rclk            ({3{clk}}),
    .aclk            (aclk),
    .sck             (1'b0),
    .port_reset      (port_reset),
    .bus_reset       (bus_reset),
    .mbist_reset     (mbist_reset),
    .cnt_strobe      (1'b0),
    .spi_csn         (1'b1),
    .rclk_m          (),
    .aclk_m          (aclk_m),
    .sck_m           (),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (),
    .bus_rst_n       (bus_rst_n),
    .rclk_rst_n      (),
    .aclk_rst_n      (aclk_rst_n),
    .aclk_out_rst_n  (out_rst_n),
    .cnt_strobe_sync (),
    .spi_csn_m       ()
  );

  add_if u_add_if (
    .aclk         (aclk_m),
    .rst_n        (bus_rst_n),
    .scan_en      (1'b0),
    .mark_err_clk (),
    .aligned      (),
    .*
  );

  // BYTE SOURCE
  // Every byte is an SPE byte, so no byte looks idle on add_pl.
  function automatic logic [7:0] byte_data(logic [11:0] slot, logic [3:0] frame);
    return slot[7:0] * 8'd37 ^ {4'h0, slot[11:8]} ^ {frame, frame} ^ 8'h5A;
  endfunction

  function automatic logic byte_v1(logic [11:0] slot, logic [3:0] frame);
    return slot[0] ^ slot[3] ^ frame[0];
  endfunction

  // The outputs for a byte: data, parity, add_pl and add_v1
  function automatic logic [10:0] bus_byte(int slot, int frame);
    logic [7:0] data = byte_data(12'(slot), 4'(frame));
    return {data, ~^data, 1'b1, byte_v1(12'(slot), 4'(frame))};
  endfunction

  logic        stage_valid [MAPPER_STAGES];
  logic [11:0] stage_slot [MAPPER_STAGES];
  logic [3:0]  stage_frame [MAPPER_STAGES];

  always @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      for (int i = 0; i < MAPPER_STAGES; i++)
        stage_valid[i] <= 1'b0;
    end else begin
      stage_valid[0] <= req_valid;
      stage_slot[0] <= req_slot;
      stage_frame[0] <= req_frame;
      for (int i = 1; i < MAPPER_STAGES; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
        stage_slot[i] <= stage_slot[i - 1];
        stage_frame[i] <= stage_frame[i - 1];
      end
    end
  end

  assign out_valid = stage_valid[MAPPER_STAGES - 1];
  assign out_slot = stage_slot[MAPPER_STAGES - 1];
  assign out_data = byte_data(out_slot, stage_frame[MAPPER_STAGES - 1]);
  assign out_pl = 1'b1;
  assign out_v1 = byte_v1(out_slot, stage_frame[MAPPER_STAGES - 1]);

  // RESULT
  int    errors;
  string step = "first alignment";

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns  add_if_reset_tb: %s: %s", $realtime, step, message);
  endfunction

  // BUS MODEL
  // The marker sampled at edge M is slot 0, and the byte of slot n leaves
  // at edge M + n + 4. Slots 0 to 3 of the first frame go out idle.
  longint edge_count;
  real    edge_ns;
  bit     synced;
  int     slot;
  int     frame;
  longint real_from;
  longint mark_edge = -1;
  bit     resetting;                       // a reset reached the bus since the last alignment
  real    reset_ns;                        // when it did
  bit     chip_reset;                      // that reset came from rst_n
  int     either_edges;

  always @(posedge aclk) begin
    bit sampled;
    bit mark_next;
    sampled = add_mark;
    edge_count++;
    edge_ns = $realtime;
    if (edge_count == 1)
      aclk_origin = $realtime;
    if (sampled && edge_count == mark_edge) begin
      synced = 1'b1;
      resetting = 1'b0;
      slot = 0;
      frame = 0;
      real_from = edge_count + 8;
    end else if (synced) begin
      if (sampled != (slot == SLOTS_PER_FRAME - 1))
        error($sformatf("marker %b at slot %0d", sampled, slot));
      slot = (slot + 1) % SLOTS_PER_FRAME;
      if (slot == 0)
        frame = (frame + 1) % 16;
    end

    // The marker for the next edge, decided once the release of this edge is known
    #1.0;
    mark_next = (synced && !resetting && slot == SLOTS_PER_FRAME - 1) || edge_count + 1 == mark_edge;
    #(MARK_DELAY_NS - 1.0);
    add_mark = mark_next;
  end

  // The first marker after a reset goes to the first edge after the ACLK side leaves it
  always @(posedge aclk_rst_n)
    if (resetting)
      mark_edge = edge_count + 1;

  real rst_fall_ns = -1.0;

  always @(negedge rst_n)
    rst_fall_ns = $realtime;

  // PHASES OF THE RESETS
  int bus_bins [PHASE_BINS];
  int mbist_bins [PHASE_BINS];
  bit mbist_first;

  always @(negedge aclk_rst_n or negedge rst_n) begin
    int bin;
    if (!resetting) begin
      bin = int'($floor(($realtime - edge_ns) / (ACLK_NS / PHASE_BINS)));
      resetting = 1'b1;
      synced = 1'b0;
      reset_ns = $realtime;
      chip_reset = !rst_n;
      if (bin >= PHASE_BINS)
        bin = PHASE_BINS - 1;
      if (!chip_reset && mbist_first)
        mbist_bins[bin]++;
      else if (!chip_reset)
        bus_bins[bin]++;
    end
  end

  // OUTPUTS BETWEEN EDGES
  // Only an ACLK edge or rst_n may change a bus output.
  always @(add_data or add_par or add_pl or add_v1) begin
    if (rst_n === 1'b1 && $realtime != edge_ns)
      error($sformatf("bus outputs changed to 0x%02h par %b pl %b v1 %b %0.2f ns after an ACLK edge%s", add_data,
                      add_par, add_pl, add_v1, $realtime - edge_ns,
                      resetting ? $sformatf(", %0.2f ns after the reset reached the bus", $realtime - reset_ns) : ""));
  end

  // OUTPUTS AT EACH EDGE
  // Judged half a cycle after the edge. A reset that reached the bus at
  // least SETUP_NS before the edge idles every output. One inside that
  // window leaves each output bit either at its byte's value or idle.
  always @(negedge aclk) begin
    logic [10:0] got;
    logic [10:0] want;
    int          byte_slot;
    int          byte_frame;
    string       what;
    got = {add_data, add_par, add_pl, add_v1};
    byte_slot = (slot + SLOTS_PER_FRAME - 4) % SLOTS_PER_FRAME;
    byte_frame = (slot < 4) ? (frame + 15) % 16 : frame;
    if (resetting && reset_ns > edge_ns && rst_fall_ns <= edge_ns) begin
      want = bus_byte(byte_slot, byte_frame);
      what = $sformatf("byte of slot %0d loaded before the reset", byte_slot);
      if (edge_count < real_from)
        want = IDLE;
    end else if (resetting) begin
      want = IDLE;
      what = $sformatf("idle, %0.2f ns after the reset", edge_ns - reset_ns);
    end else if (!synced || edge_count < real_from) begin
      want = IDLE;
      what = "idle before the first byte";
    end else begin
      want = bus_byte(byte_slot, byte_frame);
      what = (edge_count == real_from) ? $sformatf("first byte, slot %0d", byte_slot) : $sformatf("slot %0d", byte_slot);
    end

    if (resetting && reset_ns <= edge_ns && reset_ns > edge_ns - SETUP_NS && rst_fall_ns <= edge_ns &&
        edge_count >= real_from) begin
      want = bus_byte(byte_slot, byte_frame);
      either_edges++;
      if (((got ^ want) & (got ^ IDLE)) != '0)
        error($sformatf("edge %0d: data 0x%02h par %b pl %b v1 %b, each bit from 0x%02h %b %b %b or idle (%0.2f ns after the reset)",
                        edge_count, got[10:3], got[2], got[1], got[0], want[10:3], want[2], want[1], want[0],
                        edge_ns - reset_ns));
    end else if (got !== want) begin
      error($sformatf("edge %0d: data 0x%02h par %b pl %b v1 %b, expected 0x%02h %b %b %b (%s)", edge_count, got[10:3],
                      got[2], got[1], got[0], want[10:3], want[2], want[1], want[0], what));
    end
  end

  // STIMULUS
  task automatic wait_running(int edges);
    int guard = 0;
    while (!(synced && edge_count >= real_from + longint'(edges)) && guard < 2000) begin
      @(posedge aclk);
      guard++;
    end
    if (guard == 2000)
      error("bus not running 2000 ACLK cycles after the release");
  endtask

  task automatic drive(logic [3:0] kind, bit on);
    case (kind)
      BUS:     bus_reset = on;
      MBIST:   mbist_reset = on;
      PORT:    port_reset = on ? 3'b111 : 3'b000;
      default: rst_n = !on;
    endcase
  endtask

  // Called 1 ns after a CLK edge, as the register bits change. The first
  // reset of the set comes now, the others two cycles apart, and they end
  // in reverse order.
  task automatic apply(logic [3:0] kinds, real length_ns);
    logic [3:0] order [4] = '{BUS, MBIST, PORT, CHIP};
    bit         first = 1'b1;
    for (int i = 0; i < 4; i++)
      if ((kinds & order[i]) != 4'b0) begin
        if (!first) begin
          repeat (2) @(posedge clk);
          #1.0;
        end
        mbist_first = first && order[i] == MBIST;
        drive(order[i], 1'b1);
        first = 1'b0;
      end
    #(length_ns);
    for (int i = 3; i >= 0; i--)
      if ((kinds & order[i]) != 4'b0) begin
        repeat (2) @(posedge clk);
        #1.0;
        drive(order[i], 1'b0);
      end
    wait_running(30);
  endtask

  function automatic string kinds_name(logic [3:0] kinds);
    string name = "";
    if (kinds[0]) name = {name, " bus"};
    if (kinds[1]) name = {name, " MBIST"};
    if (kinds[2]) name = {name, " port"};
    if (kinds[3]) name = {name, " rst_n"};
    return name.substr(1, name.len() - 1);
  endfunction

  // The action comes 1 ns after the given CLK edge counted from an ACLK edge
  task automatic trial(logic [3:0] kinds, int placement, real length_ns);
    step = $sformatf("%s reset, CLK edge %0d after an ACLK edge, %0.0f ns", kinds_name(kinds), placement, length_ns);
    wait_running(20);
    @(posedge aclk);
    repeat (placement + 1) @(posedge clk);
    #1.0;
    apply(kinds, length_ns);
  endtask

  // The bus side takes a soft reset at the CLK edge after the action, so
  // the action waits for the edge before one that lies at the given phase
  // of the ACLK period, within 1.5 ns.
  real aclk_origin;

  task automatic phase_trial(logic [3:0] kinds, real phase_ns, real length_ns);
    real phase;
    int  guard = 0;
    step = $sformatf("%s reset reaching the bus %0.2f to %0.2f ns after an ACLK edge", kinds_name(kinds), phase_ns,
                     phase_ns + 1.5);
    wait_running(20);
    do begin
      @(posedge clk);
      phase = $realtime + CLK_NS - aclk_origin;
      phase = phase - ACLK_NS * $floor(phase / ACLK_NS);
      guard++;
    end while (!(phase >= phase_ns && phase < phase_ns + 1.5) && guard < 1000);
    if (guard == 1000)
      error("no CLK edge at that phase");
    #1.0;
    apply(kinds, length_ns);
  endtask

  // MAIN
  initial begin
    #(3000.0 * 1000.0);
    $fatal(1, "add_if_reset_tb FAILED, still running after 3 ms");
  end

  initial begin
    int missing;
    #0.5;
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    wait_running(30);

    for (int k = 0; k < PHASES; k++) begin
      phase_trial(BUS, k * ACLK_NS / PHASES, MIN_RESET_NS);
      phase_trial(MBIST, k * ACLK_NS / PHASES, MIN_RESET_NS);
    end
    phase_trial(BUS, ACLK_NS - 0.8, MIN_RESET_NS);
    phase_trial(MBIST, ACLK_NS - 0.8, MIN_RESET_NS);
    for (int k = 0; k < PLACEMENTS; k++) begin
      trial(BUS, k, MIN_RESET_NS);
      trial(MBIST, k, MIN_RESET_NS);
      trial(CHIP, k, MIN_RESET_NS);
    end
    for (int k = 0; k < 6; k++)
      trial(PORT, k, MIN_RESET_NS);
    for (int k = 0; k < PLACEMENTS; k += 7) begin
      trial(BUS | PORT, k, MIN_RESET_NS);
      trial(BUS | MBIST, k, MIN_RESET_NS);
      trial(MBIST | CHIP, k, MIN_RESET_NS);
      trial(BUS | CHIP, k, MIN_RESET_NS);
      trial(BUS | MBIST | PORT | CHIP, k, MIN_RESET_NS);
    end
    trial(MBIST, 3, MBIST_NS);

    step = "phases";
    missing = 0;
    for (int i = 0; i < PHASE_BINS; i++)
      missing += int'(bus_bins[i] == 0) + int'(mbist_bins[i] == 0);
    if (missing != 0)
      error($sformatf("%0d of %0d phase bins of the bus and MBIST resets not reached", missing, 2 * PHASE_BINS));

    if (errors != 0)
      $fatal(1, "add_if_reset_tb FAILED with %0d errors", errors);
    $display("add_if_reset_tb PASSED, bus and MBIST resets at %0d phases each, %0d edges inside the setup window",
             PHASES + 1, either_edges);
    $finish;
  end

endmodule
