--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -171,4 +171,52 @@
   "$build/ds2_demux_tb/Vds2_demux_tb" +stream="$build/ds2_late_expect/random"
 passed=$((passed + 1))
 
+# RESET BENCHES
+# The add bus outputs and the LOS status and alarm across every reset, each
+# bench from zeros and from two random starts. Every run goes before the
+# verdict, so that a failure shows on all the starts that see it.
+reset_sources=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv"
+  "$rtl/clk_mux.sv" "$rtl/rst_sync.sv" "$rtl/sync_2ff.sv" "$rtl/clk_rst.sv")
+compile add_if_reset_tb "${reset_sources[@]}" "$rtl/add_if_fifo.sv" "$rtl/add_if.sv" "$unit/add_if_reset_tb.sv"
+compile los_reset_tb "${reset_sources[@]}" "$rtl/ds3_rx.sv" "$rtl/regs.sv" "$unit/los_reset_tb.sv"
+
+failed=()
+for bench in add_if_reset_tb los_reset_tb; do
+  for start in 0 1 2; do
+    log=$build/${bench}_$start.log
+    random=()
+    [ "$start" -eq 0 ] || random=(+verilator+rand+reset+2 +verilator+seed+"$start")
+    "$build/$bench/V$bench" "${random[@]}" 2>&1 | tee "$log" | grep -v '^-' || true
+    grep -q "$bench PASSED" "$log" || failed+=("$bench from start $start")
+  done
+done
+if [ ${#failed[@]} -ne 0 ]; then
+  echo "unit: reset benches failed: ${failed[*]}" >&2
+  exit 1
+fi
+
+# Outputs cleared by the CLK side of the bus reset must fail the bus bench,
+# and a LOS already high at the release of rst_n taken as a rise the LOS bench.
+mkdir -p "$build/add_if_clk_side_clear"
+sed -f "$root/tests/cases/add_if_clk_side_clear/clk_side_clear.sed" "$rtl/add_if.sv" \
+  >"$build/add_if_clk_side_clear/add_if.sv"
+if cmp -s "$rtl/add_if.sv" "$build/add_if_clk_side_clear/add_if.sv"; then
+  echo "unit: tests/cases/add_if_clk_side_clear/clk_side_clear.sed no longer changes rtl/add_if.sv" >&2
+  exit 1
+fi
+mdir=$build/add_if_clk_side_clear/obj compile add_if_reset_tb "${reset_sources[@]}" "$rtl/add_if_fifo.sv" \
+  "$build/add_if_clk_side_clear/add_if.sv" "$unit/add_if_reset_tb.sv"
+must_fail "$build/add_if_clk_side_clear.log" "$build/add_if_clk_side_clear/obj/Vadd_if_reset_tb"
+
+mkdir -p "$build/los_high_at_release"
+sed -f "$root/tests/cases/los_high_at_release/high_at_release.sed" "$rtl/regs.sv" >"$build/los_high_at_release/regs.sv"
+if cmp -s "$rtl/regs.sv" "$build/los_high_at_release/regs.sv"; then
+  echo "unit: tests/cases/los_high_at_release/high_at_release.sed no longer changes rtl/regs.sv" >&2
+  exit 1
+fi
+mdir=$build/los_high_at_release/obj compile los_reset_tb "${reset_sources[@]}" "$rtl/ds3_rx.sv" \
+  "$build/los_high_at_release/regs.sv" "$unit/los_reset_tb.sv"
+must_fail "$build/los_high_at_release.log" "$build/los_high_at_release/obj/Vlos_reset_tb"
+passed=$((passed + 2))
+
 echo "unit: $passed passed, 0 failed"
--- a/tests/unit/add_if_reset_tb.sv
+++ b/tests/unit/add_if_reset_tb.sv
@@ -0,0 +1,421 @@
+`timescale 1ns/1ps
+module add_if_reset_tb;
+  import haramosh_pkg::*;
+
+  localparam real CLK_NS  = 7.142;
+  localparam real ACLK_NS = 51.44;
+  localparam real MIN_RESET_NS = 1000.0;
+  localparam real MBIST_NS = 29000.0;
+  localparam real MARK_DELAY_NS = 5.0;
+  localparam real SETUP_NS = 1.0;          // a reset this close before an edge may or may not idle its byte
+  localparam int  MAPPER_STAGES = 13;      // request to byte, as in the mapper
+  localparam int  PLACEMENTS = 36;         // CLK cycles in five ACLK periods
+  localparam int  PHASES = 20;             // bus and MBIST resets across the ACLK period
+  localparam int  PHASE_BINS = 16;
+  localparam logic [10:0] IDLE = {8'h00, 1'b1, 1'b0, 1'b0};
+
+  localparam logic [3:0] BUS   = 4'b0001;
+  localparam logic [3:0] MBIST = 4'b0010;
+  localparam logic [3:0] PORT  = 4'b0100;
+  localparam logic [3:0] CHIP  = 4'b1000;
+
+  // CLOCKS
+  logic clk = 1'b0;
+  logic aclk = 1'b0;
+
+  initial begin
+    #1.3;
+    forever #(CLK_NS / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    #10.0;
+    forever #(ACLK_NS / 2.0) aclk = ~aclk;
+  end
+
+  // DESIGN
+  logic        rst_n = 1'b1;
+  logic [2:0]  port_reset = '0;
+  logic        bus_reset = 1'b0;
+  logic        mbist_reset = 1'b0;
+  logic        add_mark = 1'b0;
+  logic        aclk_m;
+  logic        core_rst_n;
+  logic        bus_rst_n;
+  logic        aclk_rst_n;
+  logic [7:0]  add_data;
+  logic        add_par;
+  logic        add_pl;
+  logic        add_v1;
+
+  logic        req_valid;
+  logic [11:0] req_slot;
+  logic [1:0]  req_phase;
+  logic [3:0]  req_frame;
+  logic        out_valid;
+  logic [11:0] out_slot;
+  logic [7:0]  out_data;
+  logic        out_pl;
+  logic        out_v1;
+
+  clk_rst u_clk_rst (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .test_mode       (1'b0),
+    .rclk            ({3{clk}}),
+    .aclk            (aclk),
+    .sck             (1'b0),
+    .port_reset      (port_reset),
+    .bus_reset       (bus_reset),
+    .mbist_reset     (mbist_reset),
+    .cnt_strobe      (1'b0),
+    .spi_csn         (1'b1),
+    .rclk_m          (),
+    .aclk_m          (aclk_m),
+    .sck_m           (),
+    .core_rst_n      (core_rst_n),
+    .port_rst_n      (),
+    .bus_rst_n       (bus_rst_n),
+    .rclk_rst_n      (),
+    .aclk_rst_n      (aclk_rst_n),
+    .cnt_strobe_sync (),
+    .spi_csn_m       ()
+  );
+
+  // out_rst_n is connected by name, so that the bench also builds on the
+  // release 1.2 interface, which lacks that port and clears its outputs
+  // with aclk_rst_n.
+  logic out_rst_n;
+
+  assign out_rst_n = core_rst_n;
+
+  add_if u_add_if (
+    .aclk         (aclk_m),
+    .rst_n        (bus_rst_n),
+    .scan_en      (1'b0),
+    .mark_err_clk (),
+    .aligned      (),
+    .*
+  );
+
+  // BYTE SOURCE
+  // Every byte is an SPE byte, so no byte looks idle on add_pl.
+  function automatic logic [7:0] byte_data(logic [11:0] slot, logic [3:0] frame);
+    return slot[7:0] * 8'd37 ^ {4'h0, slot[11:8]} ^ {frame, frame} ^ 8'h5A;
+  endfunction
+
+  function automatic logic byte_v1(logic [11:0] slot, logic [3:0] frame);
+    return slot[0] ^ slot[3] ^ frame[0];
+  endfunction
+
+  // The outputs for a byte: data, parity, add_pl and add_v1
+  function automatic logic [10:0] bus_byte(int slot, int frame);
+    logic [7:0] data = byte_data(12'(slot), 4'(frame));
+    return {data, ~^data, 1'b1, byte_v1(12'(slot), 4'(frame))};
+  endfunction
+
+  logic        stage_valid [MAPPER_STAGES];
+  logic [11:0] stage_slot [MAPPER_STAGES];
+  logic [3:0]  stage_frame [MAPPER_STAGES];
+
+  always @(posedge clk or negedge bus_rst_n) begin
+    if (!bus_rst_n) begin
+      for (int i = 0; i < MAPPER_STAGES; i++)
+        stage_valid[i] <= 1'b0;
+    end else begin
+      stage_valid[0] <= req_valid;
+      stage_slot[0] <= req_slot;
+      stage_frame[0] <= req_frame;
+      for (int i = 1; i < MAPPER_STAGES; i++) begin
+        stage_valid[i] <= stage_valid[i - 1];
+        stage_slot[i] <= stage_slot[i - 1];
+        stage_frame[i] <= stage_frame[i - 1];
+      end
+    end
+  end
+
+  assign out_valid = stage_valid[MAPPER_STAGES - 1];
+  assign out_slot = stage_slot[MAPPER_STAGES - 1];
+  assign out_data = byte_data(out_slot, stage_frame[MAPPER_STAGES - 1]);
+  assign out_pl = 1'b1;
+  assign out_v1 = byte_v1(out_slot, stage_frame[MAPPER_STAGES - 1]);
+
+  // RESULT
+  int    errors;
+  string step = "first alignment";
+
+  function automatic void error(string message);
+    errors++;
+    if (errors <= 40)
+      $display("%0.1f ns  add_if_reset_tb: %s: %s", $realtime, step, message);
+  endfunction
+
+  // BUS MODEL
+  // The marker sampled at edge M is slot 0, and the byte of slot n leaves
+  // at edge M + n + 4. Slots 0 to 3 of the first frame go out idle.
+  longint edge_count;
+  real    edge_ns;
+  bit     synced;
+  int     slot;
+  int     frame;
+  longint real_from;
+  longint mark_edge = -1;
+  bit     resetting;                       // a reset reached the bus since the last alignment
+  real    reset_ns;                        // when it did
+  bit     chip_reset;                      // that reset came from rst_n
+  int     either_edges;
+
+  always @(posedge aclk) begin
+    bit sampled;
+    bit mark_next;
+    sampled = add_mark;
+    edge_count++;
+    edge_ns = $realtime;
+    if (edge_count == 1)
+      aclk_origin = $realtime;
+    if (sampled && edge_count == mark_edge) begin
+      synced = 1'b1;
+      resetting = 1'b0;
+      slot = 0;
+      frame = 0;
+      real_from = edge_count + 8;
+    end else if (synced) begin
+      if (sampled != (slot == SLOTS_PER_FRAME - 1))
+        error($sformatf("marker %b at slot %0d", sampled, slot));
+      slot = (slot + 1) % SLOTS_PER_FRAME;
+      if (slot == 0)
+        frame = (frame + 1) % 16;
+    end
+
+    // The marker for the next edge, decided once the release of this edge is known
+    #1.0;
+    mark_next = (synced && !resetting && slot == SLOTS_PER_FRAME - 1) || edge_count + 1 == mark_edge;
+    #(MARK_DELAY_NS - 1.0);
+    add_mark = mark_next;
+  end
+
+  // The first marker after a reset goes to the first edge after the ACLK side leaves it
+  always @(posedge aclk_rst_n)
+    if (resetting)
+      mark_edge = edge_count + 1;
+
+  real rst_fall_ns = -1.0;
+
+  always @(negedge rst_n)
+    rst_fall_ns = $realtime;
+
+  // PHASES OF THE RESETS
+  int bus_bins [PHASE_BINS];
+  int mbist_bins [PHASE_BINS];
+  bit mbist_first;
+
+  always @(negedge aclk_rst_n or negedge rst_n) begin
+    int bin;
+    if (!resetting) begin
+      bin = int'($floor(($realtime - edge_ns) / (ACLK_NS / PHASE_BINS)));
+      resetting = 1'b1;
+      synced = 1'b0;
+      reset_ns = $realtime;
+      chip_reset = !rst_n;
+      if (bin >= PHASE_BINS)
+        bin = PHASE_BINS - 1;
+      if (!chip_reset && mbist_first)
+        mbist_bins[bin]++;
+      else if (!chip_reset)
+        bus_bins[bin]++;
+    end
+  end
+
+  // OUTPUTS BETWEEN EDGES
+  // Only an ACLK edge or rst_n may change a bus output.
+  always @(add_data or add_par or add_pl or add_v1) begin
+    if (rst_n === 1'b1 && $realtime != edge_ns)
+      error($sformatf("bus outputs changed to 0x%02h par %b pl %b v1 %b %0.2f ns after an ACLK edge%s", add_data,
+                      add_par, add_pl, add_v1, $realtime - edge_ns,
+                      resetting ? $sformatf(", %0.2f ns after the reset reached the bus", $realtime - reset_ns) : ""));
+  end
+
+  // OUTPUTS AT EACH EDGE
+  // Judged half a cycle after the edge. A reset that reached the bus at
+  // least SETUP_NS before the edge idles every output. One inside that
+  // window leaves each output bit either at its byte's value or idle.
+  always @(negedge aclk) begin
+    logic [10:0] got;
+    logic [10:0] want;
+    int          byte_slot;
+    int          byte_frame;
+    string       what;
+    got = {add_data, add_par, add_pl, add_v1};
+    byte_slot = (slot + SLOTS_PER_FRAME - 4) % SLOTS_PER_FRAME;
+    byte_frame = (slot < 4) ? (frame + 15) % 16 : frame;
+    if (resetting && reset_ns > edge_ns && rst_fall_ns <= edge_ns) begin
+      want = bus_byte(byte_slot, byte_frame);
+      what = $sformatf("byte of slot %0d loaded before the reset", byte_slot);
+      if (edge_count < real_from)
+        want = IDLE;
+    end else if (resetting) begin
+      want = IDLE;
+      what = $sformatf("idle, %0.2f ns after the reset", edge_ns - reset_ns);
+    end else if (!synced || edge_count < real_from) begin
+      want = IDLE;
+      what = "idle before the first byte";
+    end else begin
+      want = bus_byte(byte_slot, byte_frame);
+      what = (edge_count == real_from) ? $sformatf("first byte, slot %0d", byte_slot) : $sformatf("slot %0d", byte_slot);
+    end
+
+    if (resetting && reset_ns <= edge_ns && reset_ns > edge_ns - SETUP_NS && rst_fall_ns <= edge_ns &&
+        edge_count >= real_from) begin
+      want = bus_byte(byte_slot, byte_frame);
+      either_edges++;
+      if (((got ^ want) & (got ^ IDLE)) != '0)
+        error($sformatf("edge %0d: data 0x%02h par %b pl %b v1 %b, each bit from 0x%02h %b %b %b or idle (%0.2f ns after the reset)",
+                        edge_count, got[10:3], got[2], got[1], got[0], want[10:3], want[2], want[1], want[0],
+                        edge_ns - reset_ns));
+    end else if (got !== want) begin
+      error($sformatf("edge %0d: data 0x%02h par %b pl %b v1 %b, expected 0x%02h %b %b %b (%s)", edge_count, got[10:3],
+                      got[2], got[1], got[0], want[10:3], want[2], want[1], want[0], what));
+    end
+  end
+
+  // STIMULUS
+  task automatic wait_running(int edges);
+    int guard = 0;
+    while (!(synced && edge_count >= real_from + longint'(edges)) && guard < 2000) begin
+      @(posedge aclk);
+      guard++;
+    end
+    if (guard == 2000)
+      error("bus not running 2000 ACLK cycles after the release");
+  endtask
+
+  task automatic drive(logic [3:0] kind, bit on);
+    case (kind)
+      BUS:     bus_reset = on;
+      MBIST:   mbist_reset = on;
+      PORT:    port_reset = on ? 3'b111 : 3'b000;
+      default: rst_n = !on;
+    endcase
+  endtask
+
+  // Called 1 ns after a CLK edge, as the register bits change. The first
+  // reset of the set comes now, the others two cycles apart, and they end
+  // in reverse order.
+  task automatic apply(logic [3:0] kinds, real length_ns);
+    logic [3:0] order [4] = '{BUS, MBIST, PORT, CHIP};
+    bit         first = 1'b1;
+    for (int i = 0; i < 4; i++)
+      if ((kinds & order[i]) != 4'b0) begin
+        if (!first) begin
+          repeat (2) @(posedge clk);
+          #1.0;
+        end
+        mbist_first = first && order[i] == MBIST;
+        drive(order[i], 1'b1);
+        first = 1'b0;
+      end
+    #(length_ns);
+    for (int i = 3; i >= 0; i--)
+      if ((kinds & order[i]) != 4'b0) begin
+        repeat (2) @(posedge clk);
+        #1.0;
+        drive(order[i], 1'b0);
+      end
+    wait_running(30);
+  endtask
+
+  function automatic string kinds_name(logic [3:0] kinds);
+    string name = "";
+    if (kinds[0]) name = {name, " bus"};
+    if (kinds[1]) name = {name, " MBIST"};
+    if (kinds[2]) name = {name, " port"};
+    if (kinds[3]) name = {name, " rst_n"};
+    return name.substr(1, name.len() - 1);
+  endfunction
+
+  // The action comes 1 ns after the given CLK edge counted from an ACLK edge
+  task automatic trial(logic [3:0] kinds, int placement, real length_ns);
+    step = $sformatf("%s reset, CLK edge %0d after an ACLK edge, %0.0f ns", kinds_name(kinds), placement, length_ns);
+    wait_running(20);
+    @(posedge aclk);
+    repeat (placement + 1) @(posedge clk);
+    #1.0;
+    apply(kinds, length_ns);
+  endtask
+
+  // The bus side takes a soft reset at the CLK edge after the action, so
+  // the action waits for the edge before one that lies at the given phase
+  // of the ACLK period, within 1.5 ns.
+  real aclk_origin;
+
+  task automatic phase_trial(logic [3:0] kinds, real phase_ns, real length_ns);
+    real phase;
+    int  guard = 0;
+    step = $sformatf("%s reset reaching the bus %0.2f to %0.2f ns after an ACLK edge", kinds_name(kinds), phase_ns,
+                     phase_ns + 1.5);
+    wait_running(20);
+    do begin
+      @(posedge clk);
+      phase = $realtime + CLK_NS - aclk_origin;
+      phase = phase - ACLK_NS * $floor(phase / ACLK_NS);
+      guard++;
+    end while (!(phase >= phase_ns && phase < phase_ns + 1.5) && guard < 1000);
+    if (guard == 1000)
+      error("no CLK edge at that phase");
+    #1.0;
+    apply(kinds, length_ns);
+  endtask
+
+  // MAIN
+  initial begin
+    #(3000.0 * 1000.0);
+    $fatal(1, "add_if_reset_tb FAILED, still running after 3 ms");
+  end
+
+  initial begin
+    int missing;
+    #0.5;
+    rst_n = 1'b0;
+    #(MIN_RESET_NS);
+    @(posedge clk);
+    #1.0;
+    rst_n = 1'b1;
+    wait_running(30);
+
+    for (int k = 0; k < PHASES; k++) begin
+      phase_trial(BUS, k * ACLK_NS / PHASES, MIN_RESET_NS);
+      phase_trial(MBIST, k * ACLK_NS / PHASES, MIN_RESET_NS);
+    end
+    phase_trial(BUS, ACLK_NS - 0.8, MIN_RESET_NS);
+    phase_trial(MBIST, ACLK_NS - 0.8, MIN_RESET_NS);
+    for (int k = 0; k < PLACEMENTS; k++) begin
+      trial(BUS, k, MIN_RESET_NS);
+      trial(MBIST, k, MIN_RESET_NS);
+      trial(CHIP, k, MIN_RESET_NS);
+    end
+    for (int k = 0; k < 6; k++)
+      trial(PORT, k, MIN_RESET_NS);
+    for (int k = 0; k < PLACEMENTS; k += 7) begin
+      trial(BUS | PORT, k, MIN_RESET_NS);
+      trial(BUS | MBIST, k, MIN_RESET_NS);
+      trial(MBIST | CHIP, k, MIN_RESET_NS);
+      trial(BUS | CHIP, k, MIN_RESET_NS);
+      trial(BUS | MBIST | PORT | CHIP, k, MIN_RESET_NS);
+    end
+    trial(MBIST, 3, MBIST_NS);
+
+    step = "phases";
+    missing = 0;
+    for (int i = 0; i < PHASE_BINS; i++)
+      missing += int'(bus_bins[i] == 0) + int'(mbist_bins[i] == 0);
+    if (missing != 0)
+      error($sformatf("%0d of %0d phase bins of the bus and MBIST resets not reached", missing, 2 * PHASE_BINS));
+
+    if (errors != 0)
+      $fatal(1, "add_if_reset_tb FAILED with %0d errors", errors);
+    $display("add_if_reset_tb PASSED, bus and MBIST resets at %0d phases each, %0d edges inside the setup window",
+             PHASES + 1, either_edges);
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/los_reset_tb.sv
+++ b/tests/unit/los_reset_tb.sv
@@ -0,0 +1,493 @@
+`timescale 1ns/1ps
+module los_reset_tb;
+
+  localparam real CLK_NS  = 7.142;
+  localparam real RCLK_NS = 22.353;
+  localparam real ACLK_NS = 51.44;
+  localparam real MIN_RESET_NS = 1000.0;
+  localparam real MBIST_NS = 29000.0;
+  localparam int  ACCESS_CYCLES = 6;     // request toggle to read data, with margin
+  localparam int  LEAD = 4;              // sweep cycles ahead of the release
+  localparam int  TAIL = 6;              // sweep cycles after it
+
+  localparam logic [14:0] CONTROL    = 15'h001;
+  localparam logic [14:0] STATUS     = 15'h002;
+  localparam logic [14:0] ALARM      = 15'h003;
+
+  localparam int KIND_PORT  = 0;
+  localparam int KIND_MBIST = 1;
+  localparam int KIND_CHIP  = 2;
+
+  // CLOCKS
+  logic clk = 1'b0;
+  logic rclk = 1'b0;
+  logic aclk = 1'b0;
+
+  initial begin
+    #1.3;
+    forever #(CLK_NS / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    #4.0;
+    forever #(RCLK_NS / 2.0) rclk = ~rclk;
+  end
+
+  initial begin
+    #10.0;
+    forever #(ACLK_NS / 2.0) aclk = ~aclk;
+  end
+
+  // DESIGN
+  logic        rst_n = 1'b1;
+  logic        mbist_reset = 1'b0;
+  logic [2:0]  los = 3'b000;
+  logic        req_toggle = 1'b0;
+  logic        req_read = 1'b0;
+  logic [14:0] req_addr = '0;
+  logic [31:0] req_wdata = '0;
+  logic [31:0] rd_data;
+  logic [2:0]  port_reset;
+  logic        bus_reset;
+  logic [2:0]  rclk_m;
+  logic        core_rst_n;
+  logic [2:0]  port_rst_n;
+  logic [2:0]  rclk_rst_n;
+  logic [2:0]  los_sync;
+  logic        irq_n;
+
+  clk_rst u_clk_rst (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .test_mode       (1'b0),
+    .rclk            ({3{rclk}}),
+    .aclk            (aclk),
+    .sck             (1'b0),
+    .port_reset      (port_reset),
+    .bus_reset       (bus_reset),
+    .mbist_reset     (mbist_reset),
+    .cnt_strobe      (1'b0),
+    .spi_csn         (1'b1),
+    .rclk_m          (rclk_m),
+    .aclk_m          (),
+    .sck_m           (),
+    .core_rst_n      (core_rst_n),
+    .port_rst_n      (port_rst_n),
+    .bus_rst_n       (),
+    .rclk_rst_n      (rclk_rst_n),
+    .aclk_rst_n      (),
+    .cnt_strobe_sync (),
+    .spi_csn_m       ()
+  );
+
+  for (genvar p = 0; p < 3; p++) begin : g_port
+    ds3_rx u_rx (
+      .rclk       (rclk_m[p]),
+      .rclk_rst_n (rclk_rst_n[p]),
+      .rdata      (1'b0),
+      .los        (los[p]),
+      .clk        (clk),
+      .rst_n      (port_rst_n[p]),
+      .bit_valid  (),
+      .bit_data   (),
+      .los_sync   (los_sync[p])
+    );
+  end
+
+  regs u_regs (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .scan_en      (1'b0),
+    .req_toggle   (req_toggle),
+    .req_read     (req_read),
+    .req_addr     (req_addr),
+    .req_wdata    (req_wdata),
+    .rd_data      (rd_data),
+    .los          (los_sync),
+    .ds3_oof      (3'b000),
+    .ds2_oof      (21'b0),
+    .aligned      (1'b0),
+    .mark_err     (1'b0),
+    .slip         (1'b0),
+    .mbist_busy   (1'b0),
+    .mbist_done   (1'b0),
+    .mbist_fail   (8'b0),
+    .mbist_cycles (16'b0),
+    .port_reset   (port_reset),
+    .bus_reset    (bus_reset),
+    .mbist_start  (),
+    .j1_trace     (),
+    .irq_n        (irq_n),
+    .cnt_rd_req   (),
+    .cnt_rd_chan  (),
+    .cnt_rd_ack   (1'b0),
+    .cnt_rd_data  (32'b0)
+  );
+
+  // RESULT
+  int    errors;
+  string step = "start";
+
+  function automatic void error(string message);
+    errors++;
+    if (errors <= 40)
+      $display("%0.1f ns  los_reset_tb: %s: %s", $realtime, step, message);
+  endfunction
+
+  // STATUS LOS AGAINST THE PIN
+  // Once the pin has held for three CLK edges, the synchronised LOS, which
+  // STATUS reads, must show it, whatever reset is in effect. Each stretch
+  // that differs counts once.
+  logic [2:0] pin_at [3];
+  logic [2:0] differs = '0;
+  int         edges;
+
+  always @(posedge clk) begin
+    pin_at[2] = pin_at[1];
+    pin_at[1] = pin_at[0];
+    pin_at[0] = los;
+    edges++;
+  end
+
+  always @(negedge clk) begin
+    for (int p = 0; p < 3; p++) begin
+      if (edges > 3 && pin_at[0][p] == pin_at[1][p] && pin_at[1][p] == pin_at[2][p] && los_sync[p] !== pin_at[0][p]) begin
+        if (!differs[p])
+          error($sformatf("LOS %0d synchronised as %b with the pin at %b for three cycles (core reset %b, port reset %b)",
+                          p, los_sync[p], pin_at[0][p], !core_rst_n, !port_rst_n[p]));
+        differs[p] = 1'b1;
+      end else begin
+        differs[p] = 1'b0;
+      end
+    end
+  end
+
+  // ALARM MODEL
+  // A rise of the pin sets ALARM bit n once rst_n has been released for a
+  // few cycles. A rise while rst_n is low, or a pin already high at any
+  // release, sets nothing. Rises close to the release of rst_n may go
+  // either way.
+  bit  must_set [3];
+  bit  may_set [3];
+  real chip_release_ns = -1.0e9;
+
+  always @(negedge rst_n) begin
+    req_toggle = 1'b0;
+    must_set = '{default: 1'b0};
+    may_set = '{default: 1'b0};
+  end
+
+  always @(posedge rst_n)
+    chip_release_ns = $realtime;
+
+  // Pins change 2 ns after a CLK edge
+  task automatic set_los(int p, bit value);
+    if (value && !los[p] && rst_n) begin
+      if ($realtime - chip_release_ns < 4.0 * CLK_NS)
+        may_set[p] = 1'b1;
+      else
+        must_set[p] = 1'b1;
+    end
+    los[p] = value;
+  endtask
+
+  task automatic clk_edges(int count);
+    repeat (count) @(posedge clk);
+    #2.0;
+  endtask
+
+  // REGISTER ACCESS
+  // Issued between CLK edges with its fields held, as the SPI side does
+  task automatic access(bit read, logic [14:0] address, logic [31:0] data, output logic [31:0] value);
+    req_read = read;
+    req_addr = address;
+    req_wdata = data;
+    req_toggle = ~req_toggle;
+    repeat (ACCESS_CYCLES) @(posedge clk);
+    #1.0;
+    value = rd_data;
+    #1.0;
+  endtask
+
+  task automatic write(logic [14:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    access(1'b0, address, data, unused);
+  endtask
+
+  task automatic clear_alarms();
+    write(ALARM, 32'h7);
+    must_set = '{default: 1'b0};
+    may_set = '{default: 1'b0};
+  endtask
+
+  task automatic check_status(string when);
+    logic [31:0] value;
+    access(1'b1, STATUS, '0, value);
+    if (value[2:0] !== los)
+      error($sformatf("STATUS los %b %s, pins %b", value[2:0], when, los));
+  endtask
+
+  task automatic check_alarm(string when);
+    logic [31:0] value;
+    access(1'b1, ALARM, '0, value);
+    for (int p = 0; p < 3; p++) begin
+      if (value[p] && !must_set[p] && !may_set[p])
+        error($sformatf("ALARM bit %0d set %s without a LOS rise since the last clear", p, when));
+      if (!value[p] && must_set[p])
+        error($sformatf("ALARM bit %0d clear %s, after a rise of LOS %0d", p, when, p));
+    end
+  endtask
+
+  // RESETS
+  // A port reset is set and cleared through CONTROL. The MBIST reset and
+  // rst_n are driven between CLK edges.
+  task automatic assert_reset(int kind, logic [2:0] ports);
+    case (kind)
+      KIND_PORT:  write(CONTROL, 32'(ports));
+      KIND_MBIST: begin
+        mbist_reset = 1'b1;
+        clk_edges(4);
+      end
+      default: begin
+        rst_n = 1'b0;
+        clk_edges(1);
+      end
+    endcase
+  endtask
+
+  task automatic release_reset(int kind);
+    case (kind)
+      KIND_PORT:  begin
+        req_read = 1'b0;
+        req_addr = CONTROL;
+        req_wdata = '0;
+        req_toggle = ~req_toggle;
+      end
+      KIND_MBIST: mbist_reset = 1'b0;
+      default:    rst_n = 1'b1;
+    endcase
+  endtask
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_PORT:  return "port reset";
+      KIND_MBIST: return "MBIST reset";
+      default:    return "rst_n";
+    endcase
+  endfunction
+
+  // Cycles from the release action to the rising edge of port_rst_n
+  int release_cycles [3];
+
+  task automatic measure_release(int kind);
+    int cycles = 0;
+    assert_reset(kind, 3'b111);
+    #(MIN_RESET_NS);
+    @(posedge clk);
+    #1.0;
+    release_reset(kind);
+    while (port_rst_n[0] !== 1'b1 && cycles < 40) begin
+      @(posedge clk);
+      #0.5;
+      cycles++;
+    end
+    release_cycles[kind] = cycles;
+    if (cycles == 40)
+      error($sformatf("%s: port 0 not released", kind_name(kind)));
+    clk_edges(ACCESS_CYCLES);
+    if (kind == KIND_CHIP)
+      clk_edges(4);
+  endtask
+
+  // LOS HELD HIGH ACROSS A RESET
+  // Ports 0 and 1 hold LOS high, port 2 low. STATUS is read during the
+  // reset where the registers run, and again in the first cycle after the
+  // release, then ALARM once the release has passed.
+  task automatic held_across(int kind, real length_ns);
+    logic [31:0] value;
+    step = $sformatf("LOS held high across a %s of %0.0f ns", kind_name(kind), length_ns);
+    set_los(0, 1'b1);
+    set_los(1, 1'b1);
+    set_los(2, 1'b0);
+    clk_edges(4);
+    clear_alarms();
+    assert_reset(kind, 3'b011);
+    if (kind != KIND_CHIP)
+      check_status("during the reset");
+    #(length_ns);
+    @(posedge clk);
+    #1.0;
+    release_reset(kind);
+    while (kind != KIND_CHIP && port_rst_n[0] !== 1'b1) begin
+      @(posedge clk);
+      #1.0;
+    end
+    access(1'b1, STATUS, '0, value);
+    if (value[2:0] !== los)
+      error($sformatf("STATUS los %b read in the first cycle after the release, pins %b", value[2:0], los));
+    clk_edges(10);
+    check_alarm("after the release");
+    set_los(0, 1'b0);
+    set_los(1, 1'b0);
+    clk_edges(4);
+  endtask
+
+  // LOS RISING AND FALLING INSIDE A PORT RESET
+  task automatic pulse_inside(int kind);
+    step = $sformatf("LOS 1 rising and falling inside a %s", kind_name(kind));
+    clear_alarms();
+    assert_reset(kind, 3'b010);
+    clk_edges(8);
+    set_los(1, 1'b1);
+    clk_edges(8);
+    check_status("with LOS high in the reset");
+    check_alarm("in the reset, LOS high");
+    set_los(1, 1'b0);
+    clk_edges(4);
+    check_status("with LOS low again in the reset");
+    check_alarm("in the reset, LOS low again");
+    #(MIN_RESET_NS);
+    @(posedge clk);
+    #1.0;
+    release_reset(kind);
+    clk_edges(release_cycles[kind] + 8);
+    check_alarm("after the release");
+  endtask
+
+  // LOS EDGES AROUND THE RELEASE
+  // Port 0 rises and port 1 falls at one cycle of the sweep, port 2 holds
+  // high throughout. The release action comes LEAD cycles into the sweep.
+  task automatic sweep(int kind);
+    int last = LEAD + release_cycles[kind] + TAIL;
+    for (int k = 0; k <= last; k++) begin
+      step = $sformatf("%s, LOS 0 rising and LOS 1 falling %0d cycles from the release", kind_name(kind),
+                       k - LEAD - release_cycles[kind]);
+      set_los(0, 1'b0);
+      set_los(1, 1'b1);
+      set_los(2, 1'b1);
+      clk_edges(4);
+      clear_alarms();
+      assert_reset(kind, 3'b111);
+      #(MIN_RESET_NS);
+      @(posedge clk);
+      fork
+        begin
+          #1.0;
+          repeat (LEAD) @(posedge clk);
+          #1.0;
+          release_reset(kind);
+        end
+        begin
+          repeat (k) @(posedge clk);
+          #2.0;
+          set_los(0, 1'b1);
+          set_los(1, 1'b0);
+        end
+      join
+      clk_edges(last - k + 4);
+      if (port_rst_n !== 3'b111 || core_rst_n !== 1'b1)
+        error("ports still in reset after the sweep");
+      clk_edges(4);
+      check_status("after the release");
+      check_alarm("after the release");
+    end
+  endtask
+
+  // RESETS TOGETHER
+  // A port reset across an MBIST run, a chip reset inside a port and bus
+  // reset, and a chip reset inside an MBIST run, LOS high on every port.
+  task automatic together();
+    logic [31:0] value;
+    step = "MBIST run inside a port reset of port 0";
+    set_los(0, 1'b1);
+    set_los(1, 1'b1);
+    set_los(2, 1'b1);
+    clk_edges(4);
+    clear_alarms();
+    assert_reset(KIND_PORT, 3'b001);
+    assert_reset(KIND_MBIST, 3'b111);
+    check_status("in the MBIST run");
+    #(MIN_RESET_NS);
+    @(posedge clk);
+    #1.0;
+    release_reset(KIND_MBIST);
+    clk_edges(release_cycles[KIND_MBIST] + 4);
+    if (port_rst_n !== 3'b110)
+      error($sformatf("port resets %b after the MBIST run, port 0 must stay held", ~port_rst_n));
+    check_status("after the MBIST run, port 0 held");
+    check_alarm("after the MBIST run, port 0 held");
+    write(CONTROL, 32'h0);
+    check_status("after CONTROL released port 0");
+    clk_edges(4);
+    check_alarm("after CONTROL released port 0");
+
+    step = "rst_n inside port and bus resets";
+    write(CONTROL, 32'hF);
+    check_status("in the port and bus resets");
+    assert_reset(KIND_CHIP, 3'b111);
+    #(MIN_RESET_NS);
+    @(posedge clk);
+    #1.0;
+    release_reset(KIND_CHIP);
+    access(1'b1, CONTROL, '0, value);
+    if (value[3:0] !== 4'h0)
+      error($sformatf("CONTROL 0x%h after rst_n", value[3:0]));
+    check_status("after rst_n");
+    check_alarm("after rst_n");
+
+    // rst_n also resets the MBIST controller, which ends the run
+    step = "rst_n inside an MBIST run";
+    assert_reset(KIND_MBIST, 3'b111);
+    check_status("in the MBIST run");
+    rst_n = 1'b0;
+    mbist_reset = 1'b0;
+    #(MIN_RESET_NS);
+    @(posedge clk);
+    #1.0;
+    release_reset(KIND_CHIP);
+    check_status("in the first cycle after rst_n");
+    clk_edges(4);
+    check_alarm("after rst_n");
+    for (int p = 0; p < 3; p++)
+      set_los(p, 1'b0);
+    clk_edges(4);
+  endtask
+
+  // MAIN
+  initial begin
+    #(200.0 * 1000.0);
+    $fatal(1, "los_reset_tb FAILED, still running after 200 us");
+  end
+
+  initial begin
+    #0.5;
+    rst_n = 1'b0;
+    #(MIN_RESET_NS);
+    clk_edges(1);
+    rst_n = 1'b1;
+    clk_edges(8);
+
+    for (int kind = 0; kind < 3; kind++)
+      measure_release(kind);
+    step = "release";
+    if (release_cycles[KIND_CHIP] == 0 || release_cycles[KIND_PORT] <= release_cycles[KIND_MBIST])
+      error($sformatf("release takes %0d cycles after CONTROL, %0d after MBIST, %0d after rst_n",
+                      release_cycles[KIND_PORT], release_cycles[KIND_MBIST], release_cycles[KIND_CHIP]));
+
+    for (int kind = 0; kind < 3; kind++)
+      held_across(kind, MIN_RESET_NS);
+    held_across(KIND_MBIST, MBIST_NS);
+    pulse_inside(KIND_PORT);
+    pulse_inside(KIND_MBIST);
+    for (int kind = 0; kind < 3; kind++)
+      sweep(kind);
+    together();
+
+    if (errors != 0)
+      $fatal(1, "los_reset_tb FAILED with %0d errors", errors);
+    $display("los_reset_tb PASSED, releases %0d cycles after CONTROL, %0d after MBIST, %0d after rst_n",
+             release_cycles[KIND_PORT], release_cycles[KIND_MBIST], release_cycles[KIND_CHIP]);
+    $finish;
+  end
+
+endmodule
--- a/tests/cases/add_if_clk_side_clear/clk_side_clear.sed
+++ b/tests/cases/add_if_clk_side_clear/clk_side_clear.sed
@@ -0,0 +1,2 @@
+s/negedge out_rst_n/negedge rst_n/
+s/if (!out_rst_n)/if (!rst_n)/
--- a/tests/cases/los_high_at_release/high_at_release.sed
+++ b/tests/cases/los_high_at_release/high_at_release.sed
@@ -0,0 +1 @@
+s/los_last <= '1;/los_last <= '0;/
