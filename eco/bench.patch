--- a/tb/enargite_tb.sv
+++ b/tb/enargite_tb.sv
@@ -43,6 +43,13 @@
   localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;
   localparam logic [8:0] DEFAULT_THRESH = 9'h1A2;
 
+  // PRESSURE FLOOR (RELEASE 1.2)
+  localparam logic [7:0] REG_PRESS_FLOOR = 8'h0C;
+  localparam int FLOOR_EMPTY_CYCLES = 5;        // bench cycles since the ingress last held a flit
+  localparam int FLOOR_PIN_EDGES = 2;          // from the copy edge L to the pin register
+  localparam int FLOOR_STREAM = 60;            // flits that locate the copy edge
+  localparam int FLOOR_LEVEL_EDGES = 4;        // egress level driven from edge e shows after e+4
+
   // TRAFFIC KINDS
   localparam int STREAM_OFF = 0;
   localparam int STREAM_FIXED = 1;
@@ -244,6 +251,21 @@
   logic [23:0] use_map [PORTS] = '{default: IDENTITY_MAP};
   logic [8:0] use_thresh = DEFAULT_THRESH;
 
+  // pressure floor model: the floor sets that the core may be using, oldest first, and per ingress the
+  // earliest set that its pin may still show
+  logic [15:0] work_floor = '0;
+  logic [15:0] floor_choice [$];
+  int floor_index [PORTS] = '{default: 0};
+  bit floor_settle_ok = 1'b0;                  // a transfer or reload is due since the last ring reset
+  bit floor_reload = 1'b0;                     // a core reset asked for a reload
+  longint last_held_cycle [PORTS] = '{default: 0};
+  longint floor_empty_checks = 0;
+  bit floor_trace_on = 1'b0;
+  int floor_trace_value [PORTS][$];
+  longint floor_trace_edge [PORTS][$];
+  longint floor_edges [$];
+  int floor_worst = 0;
+
   logic [31:0] counter_value [32];
 
   // arbitration reference
@@ -427,12 +449,16 @@
       end else if (address == REG_THRESH) begin
         if (op == OP_WRITE) work_thresh = data[8:0];
         value = {23'h0, work_thresh};
+      end else if (address == REG_PRESS_FLOOR) begin
+        if (op == OP_WRITE) work_floor = data[15:0];
+        value = {16'h0, work_floor};
       end else if (address == REG_STATUS)
         mask = 32'hFFFF_FFFC;
       else if (address == REG_ID)
         value = ID_VALUE;
       else if (address >= REG_FLITS_IN && address <= REG_STALLS + 8'h07)
         mask = '0;
+      if (op == OP_WRITE && (address <= REG_THRESH || address == REG_PRESS_FLOOR)) floor_written();
     endtask
 
     static task automatic ring_sync();
@@ -506,6 +532,7 @@
         idle = status[1] === 1'b0;
       end
       if (!idle) fail("configuration transfer stayed busy");
+      else floor_settle();
       repeat (2) ring_sync();
       @(negedge core_clk);
       use_map = work_map;
@@ -575,6 +602,8 @@
       end
       use_map = work_map;
       use_thresh = work_thresh;
+      floor_choice.push_back(ring_rst_n ? work_floor : 16'h0);
+      floor_settle_ok = 1'b1;
     endtask
 
     static task automatic assert_core_reset();
@@ -597,6 +626,9 @@
       ring_reset_seen = 1'b0;
       work_map = '{default: IDENTITY_MAP};
       work_thresh = DEFAULT_THRESH;
+      work_floor = 16'h0;
+      if (floor_reload) floor_choice.push_back(16'h0);
+      floor_settle_ok = floor_reload;
     endtask
 
     static task automatic assert_ring_reset(real delay_ns);
@@ -1018,6 +1050,110 @@
                        sequence_text(observed), sequence_text(expected)));
     endtask
 
+    // PRESSURE FLOOR MODEL (RELEASE 1.2)
+    static function automatic int floor_of(logic [15:0] set, int ingress);
+      return int'(set[2*ingress +: 2]);
+    endfunction
+
+    // the floor that the pin shows once the configuration has settled
+    static function automatic int floor_now(int ingress);
+      if (floor_choice.size() == 0) return 0;
+      return floor_of(floor_choice[floor_choice.size() - 1], ingress);
+    endfunction
+
+    // every transfer carries the whole working set, whichever register was written
+    static function automatic void floor_written();
+      floor_choice.push_back(work_floor);
+      floor_settle_ok = 1'b1;
+    endfunction
+
+    // after a STATUS read with bit 1 clear every pin reflects the last written set
+    static function automatic void floor_settle();
+      logic [15:0] last;
+      if (!floor_settle_ok || floor_choice.size() == 0) return;
+      last = floor_choice[floor_choice.size() - 1];
+      floor_choice.delete();
+      floor_choice.push_back(last);
+      for (int i = 0; i < PORTS; i++) floor_index[i] = 0;
+      floor_reload = 1'b0;
+    endfunction
+
+    // A core reset sets the floors in use to 0. A copy under way before it may still arrive, then the reload.
+    static function automatic void floor_core_reset();
+      logic [15:0] keep [$];
+      int first = floor_index[0];
+      for (int i = 1; i < PORTS; i++) if (floor_index[i] < first) first = floor_index[i];
+      for (int k = first; k < floor_choice.size(); k++) keep.push_back(floor_choice[k]);
+      floor_choice.delete();
+      floor_choice.push_back(16'h0);
+      foreach (keep[k]) floor_choice.push_back(keep[k]);
+      for (int i = 0; i < PORTS; i++) floor_index[i] = 0;
+      floor_reload = 1'b1;
+    endfunction
+
+    static function automatic void floor_trace_start();
+      for (int i = 0; i < PORTS; i++) begin
+        floor_trace_value[i].delete();
+        floor_trace_edge[i].delete();
+      end
+      floor_trace_on = 1'b1;
+    endfunction
+
+    // Each member's pin went through the floors of the given sets in turn, and every change landed at one
+    // edge on all members. The edges of the changes are left in floor_edges.
+    static task automatic floor_check_trace(logic [15:0] sets [$], logic [PORTS-1:0] members, string label);
+      int first = -1;
+      floor_trace_on = 1'b0;
+      floor_edges.delete();
+      for (int i = 0; i < PORTS; i++) begin
+        int expected [$];
+        if (!members[i]) continue;
+        foreach (sets[k]) expected.push_back(floor_of(sets[k], i));
+        if (floor_trace_value[i] != expected) begin
+          fail($sformatf("%s: ingress %0d pressure went %s, expected %s", label, i, sequence_text(floor_trace_value[i]),
+                         sequence_text(expected)));
+          continue;
+        end
+        if (first < 0) begin
+          first = i;
+          for (int k = 1; k < sets.size(); k++) floor_edges.push_back(floor_trace_edge[i][k]);
+        end else
+          for (int k = 1; k < sets.size(); k++)
+            if (floor_trace_edge[i][k] != floor_edges[k-1])
+              fail($sformatf("%s: ingress %0d showed floor set %0d after edge %0d, ingress %0d after edge %0d", label, i, k,
+                             floor_trace_edge[i][k], first, floor_edges[k-1]));
+      end
+      if (first < 0) fail($sformatf("%s: no ingress showed the floor sets in turn", label));
+    endtask
+
+    // One egress level under a held ingress. A level that changes the pin shows after edge e+4, and one that
+    // leaves the higher of level and floor as it was must not move the pin.
+    static task automatic floor_level_step(int ingress, int egress, int level, string label);
+      int floor = floor_now(ingress);
+      int expected = (floor > level) ? floor : level;
+      int shown = int'(pressure_now[ingress]);
+      longint changed = pressure_change_cycle[ingress];
+      longint start = cycle;
+      egr_pressure[egress] = 2'(level);
+      wait_cycles(12);
+      if (expected == shown) begin
+        if (pressure_change_cycle[ingress] != changed)
+          fail($sformatf("%s: egress level %0d under floor %0d moved ingress %0d's pressure to %0d after edge %0d", label,
+                         level, floor, ingress, pressure_now[ingress], pressure_change_cycle[ingress]));
+        return;
+      end
+      if (pressure_now[ingress] !== 2'(expected) || pressure_change_cycle[ingress] != start + FLOOR_LEVEL_EDGES)
+        fail($sformatf("%s: egress level %0d driven from edge %0d over floor %0d: ingress %0d shows %0d after edge %0d, expected %0d after edge %0d",
+                       label, level, start, floor, ingress, pressure_now[ingress], pressure_change_cycle[ingress], expected,
+                       start + FLOOR_LEVEL_EDGES));
+      else if (int'(pressure_change_cycle[ingress] - start) > floor_worst)
+        floor_worst = int'(pressure_change_cycle[ingress] - start);
+    endtask
+
+    static task automatic floor_expect_all(string label);
+      for (int i = 0; i < PORTS; i++) expect_pressure(i, 0, label);
+    endtask
+
     // TESTS
     // The fixed permutation is the peak workload for power, and +phase=permutation ends the workload run after it.
     static task automatic run_permutation();
@@ -1499,6 +1635,8 @@
     endtask
 
     static task automatic expect_pressure(int ingress, int value, string label);
+      int floor = floor_now(ingress);
+      if (floor > value) value = floor;
       if (pressure_now[ingress] !== 2'(value))
         fail($sformatf("%s: ingress %0d pressure %0d, expected %0d", label, ingress, pressure_now[ingress], value));
     endtask
@@ -1658,6 +1796,8 @@
       drain_enable[5] = 1'b1;
       settle();
       expect_pressure(1, 0, "drained");
+
+      floor_pressure_test();
     endtask
 
     static task automatic run_core_reset();
@@ -1749,6 +1889,8 @@
       ring_write(REG_MAP + 8'd3, map_entry(IDENTITY_MAP, 1, 7));
       wait_config();
       expect_winner(3, 1, 4, 5, 6, "map written after both resets");
+
+      floor_core_reset_test();
     endtask
 
     static task automatic run_ring_reset();
@@ -1798,6 +1940,8 @@
       ring_write(REG_MAP + 8'd5, map_entry(IDENTITY_MAP, 7, 0));
       wait_config();
       expect_winner(2, 0, 6, 3, 4, "defaults after the next write");
+
+      floor_ring_reset_test();
     endtask
 
     static task automatic run_reset_skew();
@@ -2050,6 +2194,9 @@
             fail($sformatf("PROMOTED_%0d grew by %0d on a uniform queue of urgency %0d", i, counter_value[8+i] - 32'(promoted[i]),
                            deep_urgency[round]));
       end
+
+      floor_register_test();
+      floor_traffic_test();
     endtask
 
     static task automatic run_random();
@@ -2107,6 +2254,338 @@
       check_counters_plain();
     endtask
 
+    // PRESSURE FLOOR TESTS (RELEASE 1.2)
+    // PRESS_FLOOR beside the unmapped 0x0D: reset value, unused bits, write responses and the transfer it starts
+    static task automatic floor_register_test();
+      logic [31:0] value;
+      int ticket [2];
+
+      ring_read(REG_PRESS_FLOOR, value);
+      ring_write(REG_PRESS_FLOOR, 32'hFFFF_FFFF);
+      ring_read(REG_PRESS_FLOOR, value);
+      ring_write(8'h0D, 32'hFFFF_FFFF);
+      ring_read(8'h0D, value);
+      ring_read(8'h0E, value);
+      ring_read(8'h0F, value);
+      ring_write(8'h4C, 32'hFFFF_FFFF);
+      ring_read(8'h4C, value);
+      ring_read(8'h8C, value);
+      ring_write(REG_MAP + 8'd4, {8'h0, IDENTITY_MAP});
+      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
+      ring_read(REG_PRESS_FLOOR, value);
+      ring_read(REG_ID, value);
+      ring_read(REG_CTRL, value);
+      ring_write(REG_PRESS_FLOOR, 32'hA5A5_C396);
+      ring_read(REG_PRESS_FLOOR, value);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor of an empty ingress");
+
+      // STATUS is busy from the ring edge that performs a floor write
+      ring_sync();
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h5A5A_1B6C, ticket[0]);
+      ring_issue(OP_READ, REG_STATUS, 0, ticket[1]);
+      ring_wait(ticket[0]);
+      ring_wait(ticket[1]);
+      if (ring_result[ticket[1]][1] !== 1'b1) fail("STATUS read right behind a PRESS_FLOOR write shows no transfer busy");
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor of an empty ingress");
+      ring_write(REG_PRESS_FLOOR, 32'h0);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floors cleared");
+    endtask
+
+    // floors written in traffic beside thresholds, with idle gaps on half the ingresses
+    static task automatic floor_traffic_test();
+      for (int i = 0; i < PORTS; i++)
+        start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, (i < 4) ? 0 : 16, (i < 4) ? 70 : 100);
+      for (int round = 0; round < 6; round++) begin
+        for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'(random_below(4));
+        ring_write(REG_PRESS_FLOOR, random32());
+        if (round % 2 == 1) ring_write(REG_THRESH, {23'h0, 9'(random32())});
+        wait_cycles(80 + random_below(80));
+      end
+      for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'd0;
+      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
+      ring_write(REG_PRESS_FLOOR, 32'h0);
+      wait_config();
+      stop_streams();
+      settle();
+      wait_cycles(8);
+      floor_expect_all("floors cleared after traffic");
+      if (floor_empty_checks == 0) fail("the pressure of an empty ingress was never checked");
+    endtask
+
+    static task automatic floor_pressure_test();
+      logic [15:0] sets [$];
+      longint gap;
+      longint start;
+      longint stamps [$];
+      int promoted_before;
+      int old_flits;
+      int ticket [3];
+
+      // a floor on every empty ingress
+      settle();
+      ring_write(REG_PRESS_FLOOR, 32'h0000_E4E4);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor of an empty ingress");
+
+      // A floor write two ring edges after another, while the transfer copy holds the first and the core has
+      // not yet copied it. The transfer under way carries the set loaded at its start, and the written set
+      // follows with the next one. The distance between the two copies places the stream below.
+      floor_trace_start();
+      ring_sync();
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_3939, ticket[0]);
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_4E4E, ticket[1], ring_cycle + 3);
+      ring_wait(ticket[0]);
+      ring_wait(ticket[1]);
+      wait_config();
+      wait_cycles(4);
+      sets = '{16'hE4E4, 16'h3939, 16'h4E4E};
+      floor_check_trace(sets, 8'hFF, "floor write during a transfer");
+      gap = (floor_edges.size() == 2) ? floor_edges[1] - floor_edges[0] : 64;
+      note($sformatf("floor copies %0d cycles apart", gap));
+
+      // A floor write one ring edge after another, at the edge that loads the transfer copy, misses that copy.
+      floor_trace_start();
+      ring_sync();
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_9393, ticket[0]);
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_E4E4, ticket[1], ring_cycle + 2);
+      ring_wait(ticket[0]);
+      ring_wait(ticket[1]);
+      wait_config();
+      wait_cycles(4);
+      sets = '{16'h4E4E, 16'h9393, 16'hE4E4};
+      floor_check_trace(sets, 8'hFF, "floor write at the edge that loads the transfer copy");
+
+      // EC-3: the copy edge L is where the map of ingress 3 changes for the flits it takes. Egress 2 is full
+      // and stalled, so ingress 3 holds one flit per cycle around L, mapped 1 before it and 7 after it. Every
+      // flit ahead of a remapped one is sent promoted, so PROMOTED_3 counts the flits taken up to L, and the
+      // empty ingresses must show the new floors after edge L+2.
+      settle();
+      drain_enable[2] = 1'b0;
+      for (int k = 0; k < DOWNSTREAM_CREDITS + STAGE_DEPTH + 4; k++) offer(5, 2, 0);
+      wait_output_stops(2, 40);
+      read_counters();
+      promoted_before = int'(counter_value[8+3]);
+      floor_trace_start();
+      ring_sync();
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_4E4E, ticket[0]);
+      ring_issue(OP_WRITE, REG_MAP + 8'd3, {8'h0, map_entry(IDENTITY_MAP, 1, 7)}, ticket[1], ring_cycle + 4);
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_9393, ticket[2], ring_cycle + 5);
+      for (int k = 0; k < 400 && floor_trace_value[0].size() < 2; k++) wait_cycles(1);
+      start = cycle + 1;
+      if (floor_trace_value[0].size() >= 2 && floor_trace_edge[0][1] + gap - FLOOR_STREAM / 2 > start)
+        start = floor_trace_edge[0][1] + gap - FLOOR_STREAM / 2;
+      for (int q = 0; q < FLOOR_STREAM; q++) offer(3, 2, 1, start);
+      for (int k = 0; k < 3; k++) ring_wait(ticket[k]);
+      wait_config();
+      wait_cycles(FLOOR_STREAM);
+      sets = '{16'hE4E4, 16'h4E4E, 16'h9393};
+      floor_check_trace(sets, 8'hD7, "floor and map in one transfer");
+      foreach (expect_queue[3][2][k]) stamps.push_back(longint'(expect_queue[3][2][k].stamp));
+      if (stamps.size() != FLOOR_STREAM || stamps[FLOOR_STREAM-1] != stamps[0] + FLOOR_STREAM - 1)
+        fail($sformatf("EC-3: ingress 3 took %0d flits, not one per cycle", stamps.size()));
+      ring_write(REG_MAP + 8'd3, {8'h0, IDENTITY_MAP});
+      wait_config();
+      drain_enable[2] = 1'b1;
+      drain_flits();
+      settle();
+      read_counters();
+      old_flits = int'(counter_value[8+3]) - promoted_before;
+      if (old_flits <= 0 || old_flits >= FLOOR_STREAM || floor_edges.size() != 2)
+        fail($sformatf("EC-3: the copy edge is not within the stream (%0d of %0d flits took the old map)", old_flits,
+                       FLOOR_STREAM));
+      else if (floor_edges[1] != stamps[0] + old_flits + FLOOR_PIN_EDGES)
+        fail($sformatf("EC-3: copy edge %0d (first new map at the flit driven from edge %0d), floors shown after edge %0d instead of %0d",
+                       stamps[0] + old_flits, stamps[0] + old_flits, floor_edges[1],
+                       stamps[0] + old_flits + FLOOR_PIN_EDGES));
+      else note($sformatf("EC-3: copy edge %0d, floors shown after edge %0d", stamps[0] + old_flits, floor_edges[1]));
+
+      // every egress level against every floor, written in traffic
+      for (int shift = 0; shift < 4; shift++) begin
+        logic [15:0] floors;
+        for (int i = 0; i < PORTS; i++) floors[2*i +: 2] = 2'((i + shift) % 4);
+        settle();
+        for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_FIXED, (i + shift) % PORTS, 0, URGENCY_FIXED, 0);
+        wait_cycles(20);
+        ring_write(REG_PRESS_FLOOR, {16'h0, floors});
+        wait_config();
+        for (int step = 0; step < 4; step++) begin
+          for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'((j + shift + step) % 4);
+          wait_cycles(PRESSURE_LIMIT + 1);
+          for (int i = 0; i < PORTS; i++)
+            expect_pressure(i, int'(egr_pressure[(i + shift) % PORTS]), $sformatf("egress %0d level over floors %h",
+                            (i + shift) % PORTS, floors));
+        end
+        for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'd0;
+        stop_streams();
+      end
+      settle();
+
+      // EC-4: ingress 3 waits on egress 2 behind an urgency-7 stream, under floors 2, 1 and 3
+      start_stream(7, STREAM_FIXED, 2, 0, URGENCY_FIXED, 7);
+      wait_cycles(50);
+      for (int q = 0; q < 12; q++) offer(3, 2, 0);
+      wait_cycles(60);
+      if (expect_queue[3][2].size() < 2) fail("ingress 3 was not held behind the urgency-7 stream");
+      sets = '{16'h5595, 16'hFF7F, 16'hAAEA};
+      foreach (sets[k]) begin
+        int levels [$] = '{1, 3, 0, 2, 3, 1, 2, 0, 3, 0};
+        ring_write(REG_PRESS_FLOOR, {16'h0, sets[k]});
+        wait_config();
+        wait_cycles(8);
+        expect_pressure(3, 0, "held at urgency 0 under a floor");
+        foreach (levels[n]) floor_level_step(3, 2, levels[n], $sformatf("floors %h", sets[k]));
+      end
+      $display("FIGURE floor_pressure_latency_cycles %0d", floor_worst);
+
+      // blocked urgency 5 gives level 2 under the default thresholds, against each floor
+      egr_pressure[2] = 2'd0;
+      offer(3, 2, 5);
+      wait_cycles(40);
+      for (int f = 3; f >= 0; f--) begin
+        ring_write(REG_PRESS_FLOOR, {16'h0, 8'h0, 2'(f), 6'h0});
+        wait_config();
+        wait_cycles(10);
+        expect_pressure(3, 2, $sformatf("blocked urgency 5 under floor %0d", f));
+      end
+      stop_streams();
+      settle();
+      wait_cycles(8);
+      floor_expect_all("floors cleared");
+    endtask
+
+    // core reset in mid-traffic with floors set
+    static task automatic floor_core_reset_test();
+      logic [31:0] value;
+      int ticket;
+      real issue_ns;
+
+      settle();
+      ring_write(REG_PRESS_FLOOR, 32'h0000_6C1B);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor before a core reset");
+      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 80);
+      wait_cycles(150);
+      assert_core_reset();
+      stop_streams();
+      offer(2, 6, 3);                   // offered in the first cycle ingress 2 holds a credit
+      offer(7, 1, 4);
+      ring_read(REG_PRESS_FLOOR, value);
+
+      // A floor write performed at the first ring edge after the core's first working edge races the reload.
+      // The node performs a message 25 ns after the ring falling edge that issues it.
+      ring_sync();
+      issue_ns = $realtime;
+      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_93C6, ticket);
+      while ($realtime < issue_ns + 1.1 * RING_PERIOD) @(negedge core_clk);
+      release_core();
+      note($sformatf("core works from %0.1f ns, floor write performed at %0.1f ns",
+                     $realtime + (RELEASE_EDGES + 0.5) * core_period, issue_ns + 2.5 * RING_PERIOD));
+      ring_wait(ticket);
+      wait_ready();
+      settle();
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor written as a core reset ended");
+      ring_read(REG_PRESS_FLOOR, value);
+      check_counters_plain();
+
+      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 60);
+      wait_cycles(200);
+      stop_streams();
+      settle();
+      ring_write(REG_PRESS_FLOOR, 32'h0);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floors cleared");
+    endtask
+
+    // Ring resets in mid-traffic with floors set, each racing a floor write. The floors in use stay those of
+    // the last completed copy, which is the whole old set or the whole written one.
+    static task automatic floor_ring_reset_test();
+      logic [31:0] value;
+      int ticket;
+      int ignored;
+      int kept = 0;
+      int taken = 0;
+
+      settle();
+      ring_write(REG_PRESS_FLOOR, 32'h0000_B1D8);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor before a ring reset");
+      for (int trial = 0; trial < 4; trial++) begin
+        logic [15:0] now_used = floor_choice[floor_choice.size() - 1];
+        logic [15:0] written = ~now_used;
+        real delay = 5.0 + 8.0 * real'(trial) + real'(random_below(8000)) / 1000.0;
+        int match [2] = '{0, 0};
+        for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 70);
+        ring_background_percent = 40;
+        wait_cycles(150);
+        ring_background_percent = 0;
+        repeat (3) ring_sync();
+        ring_issue(OP_WRITE, REG_PRESS_FLOOR, {16'h0, written}, ticket);
+        fork
+          ring_wait(ticket);
+          begin
+            assert_ring_reset(delay);
+            repeat (3 + random_below(3)) @(negedge ring_clk);
+            release_ring();
+          end
+        join
+
+        // a floor write while the node is in reset is lost, the first cycle out of it reads 0, and a flit
+        // arrives as the ring starts working
+        ring_issue_raw({RING_ID, OP_WRITE, REG_PRESS_FLOOR, 32'hFFFF_FFFF}, '0, ignored, ring_release_cycle + 1, 1'b0);
+        ring_issue(OP_READ, REG_PRESS_FLOOR, 0, ticket, ring_release_cycle + RELEASE_EDGES);
+        while (ring_cycle < ring_live_cycle) @(negedge core_clk);
+        offer(6, 2, 5, cycle + 1);
+        ring_wait(ticket);
+        wait_cycles(150);
+        stop_streams();
+        settle();
+        wait_cycles(8);
+        for (int i = 0; i < PORTS; i++) begin
+          if (pressure_now[i] === 2'(floor_of(now_used, i))) match[0]++;
+          if (pressure_now[i] === 2'(floor_of(written, i))) match[1]++;
+        end
+        if (match[0] == PORTS) kept++;
+        else if (match[1] == PORTS) taken++;
+        else
+          fail($sformatf("ring reset %0.3f ns after a floor write: floors in use are a mixture of %h and %h", delay,
+                         now_used, written));
+        floor_choice.delete();
+        floor_choice.push_back((match[1] == PORTS) ? written : now_used);
+        for (int i = 0; i < PORTS; i++) floor_index[i] = 0;
+        floor_expect_all("floor in use after a ring reset");
+        ring_read(REG_PRESS_FLOOR, value);
+      end
+      note($sformatf("ring reset racing a floor write: %0d kept the old floors, %0d took the written ones", kept, taken));
+      check_counters_plain();
+
+      // the next transfer, from a map write, carries the floor register's reset value
+      ring_write(REG_MAP + 8'd6, {8'h0, map_entry(IDENTITY_MAP, 2, 5)});
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floors after the first transfer behind a ring reset");
+      ring_write(REG_MAP + 8'd6, {8'h0, IDENTITY_MAP});
+      ring_write(REG_PRESS_FLOOR, 32'h0000_4E1B);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floor written after a ring reset");
+      ring_write(REG_PRESS_FLOOR, 32'h0);
+      wait_config();
+      wait_cycles(8);
+      floor_expect_all("floors cleared");
+    endtask
+
   endclass
 
   // LINK AND RING MODELS
@@ -2181,6 +2660,50 @@
     end
   endtask
 
+  // PRESSURE FLOOR MONITOR (RELEASE 1.2)
+  // An ingress that has held no flit for a while shows a floor set that the core may be using, never going
+  // back to an earlier one, and a busy ingress never shows less. Every pin is 0 in a core reset and for two
+  // edges after it, because the reload's copy comes at the first working edge at the earliest.
+  task automatic monitor_floor();
+    if (cycle < 6) return;
+    if (cycle == core_assert_cycle + 5) bench::floor_core_reset();
+    for (int i = 0; i < PORTS; i++) begin
+      int value;
+      int lowest = 3;
+      bit found = 1'b0;
+      for (int j = 0; j < PORTS; j++) if (expect_queue[i][j].size() > 0) last_held_cycle[i] = cycle;
+      if ((cycle >= core_assert_cycle && cycle < core_assert_cycle + 5) || $isunknown(ing_pressure[i])) continue;
+      value = int'(ing_pressure[i]);
+      if (floor_trace_on && (floor_trace_value[i].size() == 0 || floor_trace_value[i][$] != value)) begin
+        floor_trace_value[i].push_back(value);
+        floor_trace_edge[i].push_back(cycle - 1);
+      end
+      if (cycle <= core_live_cycle + FLOOR_PIN_EDGES) begin
+        if (value != 0)
+          bench::fail($sformatf("ingress %0d pressure %0d during a core reset or before the reload's copy", i, value));
+        continue;
+      end
+      if (cycle - last_held_cycle[i] >= FLOOR_EMPTY_CYCLES) begin
+        floor_empty_checks++;
+        for (int k = floor_index[i]; k < floor_choice.size() && !found; k++)
+          if (bench::floor_of(floor_choice[k], i) == value) begin
+            floor_index[i] = k;
+            found = 1'b1;
+          end
+        if (!found) begin
+          string text = "";
+          for (int k = floor_index[i]; k < floor_choice.size(); k++)
+            text = {text, $sformatf(" %0d", bench::floor_of(floor_choice[k], i))};
+          bench::fail($sformatf("empty ingress %0d shows pressure %0d, its floor in use is one of%s", i, value, text));
+        end
+      end else begin
+        for (int k = floor_index[i]; k < floor_choice.size(); k++)
+          if (bench::floor_of(floor_choice[k], i) < lowest) lowest = bench::floor_of(floor_choice[k], i);
+        if (value < lowest) bench::fail($sformatf("ingress %0d pressure %0d below its floor %0d", i, value, lowest));
+      end
+    end
+  endtask
+
   task automatic model_downstream();
     for (int j = 0; j < PORTS; j++) begin
       bit pulse = 1'b0;
@@ -2342,6 +2865,7 @@
     end
     monitor_egress();
     monitor_ingress();
+    monitor_floor();
     monitor_progress();
     if (cycle == core_assert_cycle + 4) bench::flush_after_reset();
     model_downstream();
