--- a/tb/haramosh_tb.sv
+++ b/tb/haramosh_tb.sv
@@ -921,8 +921,7 @@
     // first run in traffic
     for (int p = 0; p < 3; p++)
       set_port_flags(p, 1'b1, 1'b0);
-    u_bus.bus_reset();
-    u_spi.write(MBIST, 32'h1);
+    reset_bus_in_byte(MBIST, 32'h1, "MBIST start");
 
     // second run started as the first releases its resets, in the sweeps
     fork
@@ -1077,6 +1076,63 @@
     irq_fall_edge = clk_count;
   end
 
+  // Bus output changes away from an ACLK edge
+  real off_edge_ns = -1.0;
+  real off_edge_after;
+
+  always @(add_data or add_par or add_pl or add_v1) begin
+    if ($realtime != aclk_rise_ns) begin
+      off_edge_ns = $realtime;
+      off_edge_after = $realtime - aclk_rise_ns;
+    end
+  end
+
+  // A write that resets the bus, its 48th SCK edge 29 ns after an ACLK
+  // edge in the SPE, where the bytes loaded at that edge and the next three
+  // are SPE bytes. The outputs must hold until an ACLK edge, be idle from
+  // that edge on, and get there within 16 CLK cycles and three ACLK cycles
+  // of the SCK edge.
+  task automatic reset_bus_in_byte(logic [14:0] address, logic [31:0] data, string what);
+    real    issued;
+    real    off_before = off_edge_ns;
+    longint idle_edge = -1;
+    longint first_edge;
+    int     target;
+    fork
+      begin
+        u_spi.hold_edge = 1'b1;
+        u_spi.write(address, data);
+      end
+      begin
+        wait (u_spi.holding);
+        target = u_bus.slot + 2;
+        while ((target - 4) % 270 < 9 || (target - 1) % 270 < 9)
+          target++;
+        aclk_at_slot(target % SLOTS);
+        u_bus.bus_reset();
+        #28.0;
+        if (add_pl !== 1'b1)
+          fail($sformatf("%s: add_pl low in the SPE before the reset", what));
+        issued = $realtime;
+        first_edge = u_bus.edge_count + 1;
+        u_spi.hold_edge = 1'b0;
+        while ($realtime - issued < 16.0 * clk_period + 3.0 * ACLK_NS && idle_edge < 0) begin
+          @(negedge add_aclk);
+          if (add_data === 8'h00 && add_par === 1'b1 && add_pl === 1'b0 && add_v1 === 1'b0)
+            idle_edge = u_bus.edge_count;
+        end
+      end
+    join
+    u_bus.idle_check = 1'b1;
+    if (off_edge_ns != off_before)
+      fail($sformatf("%s: bus outputs changed %0.1f ns after an ACLK edge, %0.1f ns after the SCK edge", what,
+                     off_edge_after, off_edge_ns - issued));
+    if (idle_edge < 0)
+      fail($sformatf("%s: bus outputs not idle %0.1f ns after the SCK edge", what, $realtime - issued));
+    else
+      note($sformatf("%s: bus outputs idle from the ACLK edge %0d after the SCK edge", what, idle_edge - first_edge + 1));
+  endtask
+
   // Returns 1 ns after the ACLK edge at which the monitor's slot became the
   // given one. The wait comes before the test, so the outcome does not depend
   // on which of the two processes at that edge runs first.
@@ -1119,9 +1175,11 @@
   endtask
 
   // A frame that spans the release of rst_n. Its bit counter sees only
-  // spi_csn, so the write is issued at its 48th edge after the reset.
+  // spi_csn, so the write is issued at its 48th edge after the reset. LOS 1
+  // is high throughout, which sets no alarm.
   task automatic collide_reset_in_frame();
     logic [31:0] unused;
+    u_port1.los = 1'b1;
     u_spi.write(J1_TRACE + 15'd1, 32'h1111_1111);
     u_bus.bus_reset();
     fork
@@ -1138,6 +1196,9 @@
     mark_in(3);
     u_spi.check(IRQ_ENABLE, 32'h1800, '1, "rst_n in a frame: IRQ_ENABLE");
     u_spi.check(J1_TRACE + 15'd1, 32'h2222_2222, '1, "rst_n in a frame: J1 trace written after the release");
+    u_spi.check(STATUS, 32'h2, 32'h2, "LOS 1 high across rst_n: STATUS");
+    u_spi.check(ALARM, 32'h0, 32'h2, "LOS 1 high across rst_n: ALARM");
+    u_port1.los = 1'b0;
   endtask
 
   // LOS of port 2 rises d CLK cycles after the edge that issues the clear
@@ -1198,24 +1259,70 @@
     u_spi.write(ALARM, 32'h1FFF);
   endtask
 
-  // LOS of port 0 stays high over its port reset. STATUS hides it during the
-  // reset, and the release raises its ALARM bit again.
+  // LOS 0 stays high over a reset of port 0, and LOS 1 rises and falls
+  // inside a reset of port 1. STATUS shows the pins throughout, and only the
+  // rise inside the reset sets an alarm.
   task automatic collide_los_port_reset();
     u_port0.los = 1'b1;
     wait_us(0.5);
     u_spi.write(ALARM, 32'h1FFF);
     u_spi.check(STATUS, 32'h1, 32'h1, "LOS 0 before the port reset: STATUS");
     u_spi.write(CONTROL, 32'h1);
-    u_spi.check(STATUS, 32'h0, 32'h1, "LOS 0 in the port reset: STATUS");
-    u_spi.write(ALARM, 32'h1FFF);
+    u_spi.check(STATUS, 32'h1, 32'h1, "LOS 0 in the port reset: STATUS");
     u_spi.write(CONTROL, 32'h0);
     u_spi.check(STATUS, 32'h1, 32'h1, "LOS 0 after the port reset: STATUS");
-    u_spi.check(ALARM, 32'h1, 32'h1, "LOS 0 after the port reset: ALARM");
+    u_spi.check(ALARM, 32'h0, 32'h1, "LOS 0 after the port reset: ALARM");
+
+    u_spi.write(CONTROL, 32'h2);
+    u_port1.los = 1'b1;
+    u_spi.check(STATUS, 32'h2, 32'h2, "LOS 1 rising in a reset of port 1: STATUS");
+    u_port1.los = 1'b0;
+    u_spi.check(ALARM, 32'h2, 32'h2, "LOS 1 rising and falling in a reset of port 1: ALARM");
+    u_spi.write(ALARM, 32'h1FFF);
+    u_spi.write(CONTROL, 32'h0);
+    u_spi.check(ALARM, 32'h0, 32'h2, "LOS 1 low at the release of port 1: ALARM");
+    collide_los_release();
+  endtask
+
+  // LOS 1 rises and LOS 2 falls k CLK cycles after the SCK edge that ends
+  // the resets of ports 1 and 2. The ports leave the reset 8 cycles after
+  // that edge, so the sweep spans the release. Only the rise sets an alarm.
+  localparam int LOS_FIRST = 7;
+  localparam int LOS_LAST = 10;
+
+  task automatic collide_los_release();
+    for (int k = LOS_FIRST; k <= LOS_LAST; k++) begin
+      u_port1.los = 1'b0;
+      u_port2.los = 1'b1;
+      #100.0;
+      u_spi.write(ALARM, 32'h1FFF);
+      u_spi.write(CONTROL, 32'h6);
+      fork
+        begin
+          u_spi.hold_edge = 1'b1;
+          u_spi.write(CONTROL, 32'h0);
+        end
+        begin
+          wait (u_spi.holding);
+          @(posedge clk);
+          #1.0;
+          u_spi.hold_edge = 1'b0;
+          clk_wait(k);
+          #1.0;
+          u_port1.los = 1'b1;
+          u_port2.los = 1'b0;
+        end
+      join
+      u_spi.check(ALARM, 32'h2, 32'h6,
+                  $sformatf("LOS 1 rising and LOS 2 falling %0d CLK cycles after the SCK edge releasing their ports: ALARM", k));
+    end
+    u_spi.check(STATUS, 32'h2, 32'h6, "LOS 1 and 2 after the release sweep: STATUS");
+    u_port1.los = 1'b0;
   endtask
 
   // Run 1 gives the length from the SCK edge to irq_n, with SPI accesses
   // during it. Runs 2 and 3 get a second start in their last cycle and in
-  // the cycle after.
+  // the cycle after. LOS 0 stays high across all of them.
   task automatic collide_mbist();
     longint start_edge;
     longint length;
@@ -1237,12 +1344,11 @@
     wait_us(3.0);
     u_spi.check(MBIST, 32'h200, 32'h00FF_0300, "MBIST after a start during the run");
     u_spi.check(COUNT + 15'd5, 32'h0, '1, "COUNT after a strobe during MBIST");
-    u_spi.check(STATUS, 32'h0, 32'h1, "LOS 0 after MBIST, CONTROL holding port 0");
+    u_spi.check(STATUS, 32'h1, 32'h1, "LOS 0 after MBIST, CONTROL holding port 0");
     u_spi.check(ALARM, 32'h0, 32'h1, "LOS 0 alarm after MBIST, CONTROL holding port 0");
     u_spi.write(CONTROL, 32'h0);
     u_spi.check(STATUS, 32'h1, 32'h1, "LOS 0 after CONTROL released port 0");
-    u_spi.check(ALARM, 32'h1, 32'h1, "LOS 0 alarm after CONTROL released port 0");
-    u_port0.los = 1'b0;
+    u_spi.check(ALARM, 32'h0, 32'h1, "LOS 0 alarm after CONTROL released port 0");
 
     for (int late = 0; late < 2; late++) begin
       u_spi.write(ALARM, 32'h1FFF);
@@ -1267,6 +1373,9 @@
     wait_irq(1'b0, 60.0, "MBIST run started at the end of the last");
     wait_us(1.0);
     u_spi.check(MBIST, 32'h200, 32'h00FF_0300, "MBIST after the last run");
+    u_spi.check(STATUS, 32'h1, 32'h1, "LOS 0 high across three MBIST runs: STATUS");
+    u_spi.check(ALARM, 32'h0, 32'h1, "LOS 0 high across three MBIST runs: ALARM");
+    u_port0.los = 1'b0;
     u_spi.write(ALARM, 32'h1FFF);
     u_bus.bus_release();
   endtask
@@ -1305,11 +1414,11 @@
   endtask
 
   // Port 0 loses its signal, so each of its channels underflows once. The
-  // bus is then held in reset for 260 us, asserted between ACLK edges, with
-  // markers sent into it, SPI accesses, and COUNT reads while the stores of
-  // ports 1 and 2 overflow, and overflow again 12 words later. Two releases
-  // meet a marker at the first ACLK edge that could take it and at the edge
-  // before.
+  // bus is then held in reset for 260 us, asserted 29 ns after an ACLK
+  // edge, with markers sent into it, SPI accesses, and COUNT reads while the
+  // stores of ports 1 and 2 overflow, and overflow again 12 words later. Two
+  // releases meet a marker at the first ACLK edge that could take it and at
+  // the edge before.
   task automatic collide_bus_reset();
     int          sample [12] = '{0, 3, 9, 14, 29, 30, 40, 47, 56, 58, 69, 83};
     logic [31:0] frozen [12];
@@ -1318,8 +1427,8 @@
     logic [31:0] new_value;
     logic [31:0] trace;
     real         start;
-    real         idle_after;
     longint      marks;
+    longint      seen;
     longint      reads = 0;
     longint      sync_edge;
     real         first_slip;
@@ -1340,32 +1449,9 @@
       u_spi.read(COUNT + 15'(sample[i]), frozen[i]);
     u_spi.write(ALARM, 32'h1FFF);
 
-    // OUTPUTS IDLE BETWEEN ACLK EDGES
-    idle_after = -1.0;
-    fork
-      begin
-        u_spi.hold_edge = 1'b1;
-        u_spi.write(CONTROL, 32'h8);
-      end
-      begin
-        wait (u_spi.holding);
-        aclk_at_slot(1000);
-        u_bus.bus_reset();
-        #28.0;
-        u_spi.hold_edge = 1'b0;
-        for (int i = 0; i < 400 && idle_after < 0.0; i++) begin
-          #0.5;
-          if (add_pl === 1'b0)
-            idle_after = $realtime - aclk_rise_ns;
-        end
-      end
-    join
+    // OUTPUTS HELD TO THE NEXT ACLK EDGE
+    reset_bus_in_byte(CONTROL, 32'h8, "bus reset");
     start = $realtime;
-    if (idle_after < 5.0 || idle_after > ACLK_NS - 5.0)
-      fail($sformatf("bus reset: add_pl fell %0.1f ns after an ACLK edge", idle_after));
-    if (add_data !== 8'h00 || add_par !== 1'b1 || add_v1 !== 1'b0)
-      fail($sformatf("bus reset: add_data 0x%02h, add_par %b, add_v1 %b", add_data, add_par, add_v1));
-    note($sformatf("bus reset: outputs idle %0.1f ns after an ACLK edge", idle_after));
 
     // SPI IN THE RESET
     marks = u_bus.marks_sent;
@@ -1466,6 +1552,7 @@
     u_bus.marker_on = 1'b0;
     u_bus.mark_by_hand = 1'b1;
     u_bus.add_mark = 1'b0;
+    seen = u_bus.bytes_seen;
     for (int trial = 0; trial < 2; trial++) begin
       if (trial == 1) begin
         u_spi.write(CONTROL, 32'h8);
@@ -1497,6 +1584,8 @@
       if (value[27] != trial)
         fail($sformatf("marker %s the release: STATUS 0x%08h", trial ? "one edge after" : "at", value));
     end
+    if (u_bus.bytes_seen - seen < 40)
+      fail($sformatf("bus reset: %0d bytes judged after the first marker", u_bus.bytes_seen - seen));
     u_bus.next_mark = sync_edge + SLOTS;
     u_bus.mark_by_hand = 1'b0;
     u_bus.marker_on = 1'b1;
