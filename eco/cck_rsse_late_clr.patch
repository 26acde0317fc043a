diff --git a/model/test_model.py b/model/test_model.py
index 83b6578..695c8ee 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,9 +170,61 @@ def test_tent_off():
     assert [(r.cycle, r.data, r.last) for r in releases] == [(r.cycle, r.data, r.last) for r in all_releases]
 
 
+def test_late_clear():
+    releases = [timing.Release(100, 0, False, 1850, False), timing.Release(200, 0, False, 1900, True),
+                timing.Release(300, 0, False, 1910, True), timing.Release(400, 0, True, 1850, False)]
+
+    # sticky from the first late release without a clear
+    assert not timing.late_at(releases, [], 199)
+    assert timing.late_at(releases, [], 200) and timing.late_at(releases, [], 100000)
+    assert timing.late_changes(releases, []) == [(200, True)]
+
+    # a clear between the late releases, and one in the cycle before a late release
+    assert timing.late_changes(releases, [250]) == [(200, True), (250, False), (300, True)]
+    assert timing.late_changes(releases, [299]) == [(200, True), (299, False), (300, True)]
+    assert timing.late_at(releases, [250], 249) and not timing.late_at(releases, [250], 299)
+
+    # the set wins at the clear's own edge, and the clear after it holds
+    assert timing.late_changes(releases, [300]) == [(200, True)]
+    assert timing.late_at(releases, [300], 300)
+    assert timing.late_changes(releases, [301]) == [(200, True), (301, False)]
+    assert timing.late_changes(releases, [200]) == [(200, True)]
+
+    # a clear before any late release, and repeated clears with and without late releases between them
+    assert timing.late_changes(releases, [150]) == [(200, True)]
+    assert timing.late_changes(releases, [250, 260, 270]) == [(200, True), (250, False), (300, True)]
+    assert timing.late_changes(releases, [250, 350]) == [(200, True), (250, False), (300, True), (350, False)]
+    assert timing.late_changes(releases, [310, 320, 320]) == [(200, True), (310, False)]
+    assert not timing.late_at(releases, [310, 320], 100000)
+
+    # on-time releases never set it
+    on_time = [r for r in releases if not r.late]
+    assert timing.late_changes(on_time, [50, 120]) == [] and not timing.late_at(on_time, [], 100000)
+
+    # the stalled packet of test_timing, whose symbols 0 to 9 leave late
+    nominal = [0] + [14, 14, 13, 14, 13, 14, 13, 14] * 20
+    stalled = list(nominal)
+    stalled[8 * 10] += 300
+    port = timing.Port()
+    send_packet(port, 0, 20, stalled, last=False)
+    port.offer(timing.Transfer(port.cycle + 599, False, True, 0, 0, (0, 1, 5, 0)))
+    _, releases = release(port, 20)
+    cycles = [r.cycle for r in releases]
+    assert [r.late for r in releases] == [True] * 10 + [False] * 10
+    assert timing.late_changes(releases, [cycles[9] + 1]) == [(cycles[0], True), (cycles[9] + 1, False)]
+    assert timing.late_changes(releases, [cycles[3] + 1]) == [(cycles[0], True), (cycles[3] + 1, False),
+                                                              (cycles[4], True)]
+
+    # symbols 4 to 9 leave in consecutive cycles, so a clear in any of those cycles meets a late release
+    assert cycles[4:10] == list(range(cycles[4], cycles[4] + 6))
+    for n in range(5, 10):
+        assert timing.late_changes(releases, [cycles[n]]) == [(cycles[0], True)]
+    assert not timing.late_at(releases, [cycles[9] + 1], cycles[-1])
+
+
 def main():
     tests = [test_noiseless, test_noisy, test_tail_saturation, test_rate55_states, test_modulo_bound, test_timing,
-             test_tent_off]
+             test_tent_off, test_late_clear]
     failed = 0
     for test in tests:
         try:
diff --git a/model/timing.py b/model/timing.py
index 7f27675..69087c2 100644
--- a/model/timing.py
+++ b/model/timing.py
@@ -14,6 +14,10 @@ FINAL_READY = 3
 DECISION_OFFSET = 1850
 QUEUE_ENTRIES = 32
 
+# A clear from the update whose clk_ring edge falls in cycle u takes effect at the edge that begins cycle
+# u + CLEAR_DELAY, or one cycle later when the update flag's synchronizer resolves late.
+CLEAR_DELAY = 6
+
 IDLE = "idle"
 TAPS_PHASE = "taps"
 BUILD = "build"
@@ -178,3 +182,23 @@ def outputs(packets, results):
         occupancy += change
         assert occupancy <= QUEUE_ENTRIES
     return tentative, releases
+
+
+# The status bit late in a cycle, from the releases and the cycles from which clears take effect. A clear
+# given as cycle c acts at the edge that begins cycle c, the edge that also sets late for a late release in
+# cycle c, and the set wins.
+def late_at(releases, clears, cycle):
+    cleared = max((c for c in clears if c <= cycle), default=None)
+    return any(r.late and r.cycle <= cycle and (cleared is None or r.cycle >= cleared) for r in releases)
+
+
+# the cycles in which late changes, with its new value, from 0 after rst_n
+def late_changes(releases, clears):
+    changes = []
+    value = False
+    for cycle in sorted({r.cycle for r in releases if r.late} | set(clears)):
+        now = late_at(releases, clears, cycle)
+        if now != value:
+            changes.append((cycle, now))
+            value = now
+    return changes
diff --git a/rtl/cck_rsse.sv b/rtl/cck_rsse.sv
index 17d8c24..a6175ad 100644
--- a/rtl/cck_rsse.sv
+++ b/rtl/cck_rsse.sv
@@ -39,6 +39,7 @@ module cck_rsse #(
   logic [2:0]   cfg_amp;
   logic         cfg_tent_off;
   logic         cfg_valid;
+  logic         late_clear;
   logic [7:0]   status;
 
   logic         sym_start;
@@ -151,6 +152,7 @@ module cck_rsse #(
     .cfg_amp(cfg_amp),
     .cfg_tent_off(cfg_tent_off),
     .cfg_valid(cfg_valid),
+    .late_clear(late_clear),
     .status(status)
   );
 
@@ -276,6 +278,7 @@ module cck_rsse #(
     .decision_rate(decision_rate),
     .best_valid(best_valid),
     .best_index(best_index),
+    .late_clear(late_clear),
     .dec_valid(dec_valid),
     .dec_data(dec_data),
     .dec_last(dec_last),
diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 9e75a7d..80d36aa 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -16,6 +16,7 @@ module config_ring (
   output logic [2:0] cfg_amp,
   output logic       cfg_tent_off,
   output logic       cfg_valid,
+  output logic       late_clear,
   input  logic [7:0] status
 );
 
@@ -23,6 +24,7 @@ module config_ring (
 
   logic [15:0] ring;
   logic [6:0]  held;
+  logic        held_late_clr;
   logic        update_toggle;
   logic        request_ring;
   logic        acknowledge;
@@ -47,7 +49,7 @@ module config_ring (
   logic        pending;
   logic [1:0]  stable_count;
   logic        accept;
-  logic [6:0]  shadow;
+  logic [7:0]  shadow;
   logic        shadow_clk;
   logic        config_clk;
 
@@ -68,16 +70,22 @@ module config_ring (
   always_ff @(posedge ring_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
       ring <= {9'd0, HELD_RESET};
+      held_late_clr <= 1'b0;
     end else if (ring_shift) begin
       ring <= {ring_din, ring[15:1]};
     end else begin
       ring[15:8] <= status_ring;
+
+      // An update returns late_clr to 0, so an update repeated without new shifts clears nothing.
+      // Its held copy is taken in this block, beside the bit, and not behind the held gate.
+      ring[7] <= 1'b0;
+      held_late_clr <= ring[7];
     end
   end
 
   assign ring_dout = ring[0];
 
-  // held configuration and update flag, the spare bit 7 stays in the ring itself
+  // held configuration and update flag
   clock_gate u_held_gate (
     .clk(clk_ring),
     .enable(ring_upd & !ring_shift),
@@ -207,9 +215,9 @@ module config_ring (
 
   always_ff @(posedge shadow_clk or negedge reset_n) begin
     if (!reset_n) begin
-      shadow <= HELD_RESET;
+      shadow <= {1'b0, HELD_RESET};
     end else begin
-      shadow <= held;
+      shadow <= {held_late_clr, held};
     end
   end
 
@@ -236,6 +244,10 @@ module config_ring (
     end
   end
 
+  // The late clear acts at the accept edge itself, with no register of its own, so that it also
+  // reaches the traceback while that unit's clock is stopped.
+  assign late_clear = accept & shadow[7];
+
   // status handshake, core side
   // The request, the acknowledge and the holding register are cleared by the ring's reset alone,
   // so a core reset leaves an open handshake to finish with the value that the core held. After
diff --git a/rtl/traceback.sv b/rtl/traceback.sv
index 795cf43..ef5b6c7 100644
--- a/rtl/traceback.sv
+++ b/rtl/traceback.sv
@@ -16,6 +16,7 @@ module traceback #(
   input  logic         decision_rate,
   input  logic         best_valid,
   input  logic [5:0]   best_index,
+  input  logic         late_clear,
 
   output logic         dec_valid,
   output logic [7:0]   dec_data,
@@ -132,7 +133,8 @@ module traceback #(
                      | final_pending
                      | (age != AGE_LIMIT)
                      | !queue_empty
-                     | dec_valid;
+                     | dec_valid
+                     | late_clear;
 
   clock_gate u_unit_gate (
     .clk(clk),
@@ -369,7 +371,7 @@ module traceback #(
       head_pointer <= head_pointer + {5'd0, release_head};
       due_pointer <= due_pointer + {5'd0, due_advance};
       dec_valid <= release_head;
-      late <= late | (release_head & head_late);
+      late <= (late & !late_clear) | (release_head & head_late);
     end
   end
 
diff --git a/tb/cck_rsse_gating_tb.sv b/tb/cck_rsse_gating_tb.sv
index 028aae4..0ead4ea 100644
--- a/tb/cck_rsse_gating_tb.sv
+++ b/tb/cck_rsse_gating_tb.sv
@@ -30,12 +30,18 @@ module cck_rsse_gating_tb;
   // edge cycles of the bank's quarter gates in the 5.5 Mb/s window
   int quarter_edge [4][$];
 
+  // traceback unit gate edges from the idle test's clear to its window
+  int clear_edges = 0;
+
   // the cycle that a rising edge ends
   function automatic int ended_cycle();
     return bench.cycle_at($realtime) - 1;
   endfunction
 
   function automatic void gate_edge(input int gate);
+    if (bench.idle_clear_open && gate == TRACE) begin
+      clear_edges++;
+    end
     if (!counting) begin
       return;
     end
@@ -268,6 +274,20 @@ module cck_rsse_gating_tb;
     end
   endtask
 
+  // the clear before the idle window opens the traceback's unit gate for its accept cycle alone
+  initial begin : idle_clear
+    wait (bench.idle_clear_open);
+    clear_edges = 0;
+    wait (!bench.idle_clear_open);
+    $display("GATING idle: %s has %0d rising edges from the first ready cycle, with a clear, to the window",
+             gate_name[TRACE], clear_edges);
+    if (clear_edges != 1) begin
+      failed = 1'b1;
+      $display("GATING FAIL idle: %s has %0d rising edges from the first ready cycle, with a clear, to the window, expected 1",
+               gate_name[TRACE], clear_edges);
+    end
+  end
+
   initial begin : windows
     int open_cycle;
     int close_cycle;
diff --git a/tb/cck_rsse_tb.sv b/tb/cck_rsse_tb.sv
index 5b9ded0..ab6bce4 100644
--- a/tb/cck_rsse_tb.sv
+++ b/tb/cck_rsse_tb.sv
@@ -47,7 +47,19 @@ module cck_rsse_tb;
   localparam string QUIET_CASE = "tent_reset";
   // core cycles in a ring reset of minimum length, two clk_ring periods
   localparam int RING_RESET_CYCLES = 12;
+  // whole core cycles in a clk_ring period
+  localparam int RING_CYCLES = 6;
   localparam int TENT_OFF = 6;
+  localparam int LATE_CLEAR = 7;
+  localparam string LATE_CASE = "pacing";
+  // a clear acts at the sixth or seventh clk edge after its update edge, and the ring's copy shows it at the
+  // latest 59 cycles after that edge
+  localparam int CLEAR_EDGE_FIRST = 6;
+  localparam int CLEAR_EDGE_LAST = 7;
+  localparam int CLEAR_COPY_CYCLES = 59;
+  localparam int PROBE_FIRST_OFFSET = -1;
+  localparam int PROBE_LAST_OFFSET = RING_WINDOW;
+  localparam int RESET_IN_CLEAR_DELAY = 4;
 
   typedef enum int {
     PORT_OFF,
@@ -100,6 +112,9 @@ module cck_rsse_tb;
   real ring_phase_time = 0.0;
   int ring_edges = 0;
 
+  // set while clk_ring is high, it lengthens the next low phase once
+  real ring_stretch_ns = 0.0;
+
   // the ring edges start 2.9 ns after a core edge and drift slowly against it
   initial begin : ring_clock
     #(ring_phase_ns);
@@ -112,7 +127,8 @@ module cck_rsse_tb;
       end
       #(ring_period_ns / 2.0);
       clk_ring = 1'b0;
-      #(ring_period_ns / 2.0);
+      #(ring_period_ns / 2.0 + ring_stretch_ns);
+      ring_stretch_ns = 0.0;
     end
   end
 
@@ -172,6 +188,9 @@ module cck_rsse_tb;
   // power measurement window: the name of the case or "idle" while open, empty otherwise
   string power_window = "";
 
+  // from the first ready cycle of the idle test, whose clear follows, to the opening of its window
+  bit idle_clear_open = 1'b0;
+
   task automatic fail(input string message);
     if (!failed) begin
       failed = 1'b1;
@@ -526,6 +545,20 @@ module cck_rsse_tb;
   logic [8:0] dec_value_seen [EVENT_LIMIT];
   event cycle_done;
 
+  // an idle port starts the case at start_edge
+  bit idle_start = 1'b0;
+
+  // updates that carried late_clr in the case, by the case cycle of their edge; one that a ring reset met in
+  // its crossing may have been lost
+  int clear_cycle [$];
+  bit clear_sure [$];
+
+  // cycles from the cycle of an update edge to the cycle that the edge of its clear begins, once measured
+  int clear_delay = -1;
+
+  // packets in the status before the case began
+  int status_packets = 0;
+
   function automatic void offer(input logic [63:0] transfer);
     chip_valid = 1'b1;
     chip_tap = transfer[31];
@@ -550,6 +583,8 @@ module cck_rsse_tb;
     dec_pointer = 0;
     ready_level = 1'b1;
     hold_offer = 1'b0;
+    clear_cycle.delete();
+    clear_sure.delete();
   endfunction
 
   function automatic int cycle_at(input real time_ns);
@@ -764,7 +799,8 @@ module cck_rsse_tb;
       if (port_mode == PORT_CASE) begin
         case_cycle++;
       end
-      if (port_mode == PORT_WAIT && edge_count == start_edge) begin
+      if ((port_mode == PORT_WAIT || (port_mode == PORT_IDLE && idle_start)) && edge_count == start_edge) begin
+        idle_start = 1'b0;
         begin_case();
       end
       #(period_ns * 0.2);
@@ -938,17 +974,36 @@ module cck_rsse_tb;
     ring_known = 16'hffff;
   endtask
 
-  // update edge half a ring period ahead
+  // the held configuration takes bit 7 (late_clr) with bits 6:0, and the ring keeps 0 in bit 7
+  function automatic void take_update();
+    held_config = ring_model[7:0];
+    ring_model[LATE_CLEAR] = 1'b0;
+    ring_known = 16'h00ff;
+    updates_since_ring_reset++;
+  endfunction
+
+  function automatic void note_clear(input int cycle, input bit sure);
+    clear_cycle.push_back(cycle);
+    clear_sure.push_back(sure);
+  endfunction
+
+  // the held values with late_clr at 0, for accesses that clear nothing
+  function automatic logic [7:0] plain_config();
+    return {1'b0, held_config[6:0]};
+  endfunction
+
+  // update edge half a ring period ahead, or later by a stretch of the low phase
   task automatic ring_update_now();
     ring_upd = 1'b1;
     if (case_running) begin
-      last_update_cycle = cycle_at($realtime + ring_period_ns / 2.0);
+      last_update_cycle = cycle_at($realtime + ring_period_ns / 2.0 + ring_stretch_ns);
     end
     @(negedge clk_ring);
     ring_upd = 1'b0;
-    held_config = ring_model[7:0];
-    ring_known = 16'h00ff;
-    updates_since_ring_reset++;
+    take_update();
+    if (case_running && held_config[LATE_CLEAR]) begin
+      note_clear(last_update_cycle, 1'b1);
+    end
   endtask
 
   task automatic ring_write(input logic [7:0] value);
@@ -958,14 +1013,15 @@ module cck_rsse_tb;
     ring_update_now();
   endtask
 
-  task automatic ring_read_status(output logic [7:0] status, output int update_cycle);
+  // with `clear` the update also carries late_clr, and the status read is the one before the clear
+  task automatic ring_read_status(output logic [7:0] status, output int update_cycle, input bit clear = 1'b0);
     logic [15:0] word;
     ring_lock();
-    ring_transfer({8'h00, held_config}, word);
+    ring_transfer({8'h00, plain_config() | {clear, 7'd0}}, word);
     @(negedge clk_ring);
     ring_update_now();
     update_cycle = last_update_cycle;
-    ring_transfer({8'h00, held_config}, word);
+    ring_transfer({8'h00, plain_config()}, word);
     status = word[15:8];
     ring_unlock();
   endtask
@@ -990,15 +1046,15 @@ module cck_rsse_tb;
   endfunction
 
   // update at the given rising clk_ring edge from now, counting the next one as the first, then the
-  // status shifted out
-  task automatic ring_read_copy(input int edge_number, output logic [7:0] status);
+  // status shifted out, with late_clr shifted in for the next update when `clear_next` is set
+  task automatic ring_read_copy(input int edge_number, output logic [7:0] status, input bit clear_next = 1'b0);
     logic [15:0] word;
     repeat (edge_number - 1) @(posedge clk_ring);
     if (clk_ring) begin
       @(negedge clk_ring);
     end
     ring_update_now();
-    ring_transfer({8'h00, held_config}, word);
+    ring_transfer({8'h00, plain_config() | {clear_next, 7'd0}}, word);
     status = word[15:8];
   endtask
 
@@ -1049,7 +1105,7 @@ module cck_rsse_tb;
     bit stopped;
     if (extra_first) begin
       ring_lock();
-      ring_write(held_config);
+      ring_write(plain_config());
       $display("extra ring update in case cycle %0d", last_update_cycle);
       ring_unlock();
     end
@@ -1084,6 +1140,46 @@ module cck_rsse_tb;
     ring_abort = 1'b0;
   endtask
 
+  // Bounds of late in the ring's copy at an update edge in case cycle `cycle`. A late release sets late at
+  // the edge that begins its cycle, and a clear acts at its own edge, so late shows the late releases from
+  // the cycle that the edge of the newest clear begins. A clear may show only once it has surely reached the
+  // ring's copy, and must show from then on.
+  function automatic void late_bounds(input int cycle, output bit late_low, output bit late_high);
+    int low_from;
+    int high_from;
+    int first;
+    int last;
+    int late_cycle;
+    low_from = -1;
+    high_from = -1;
+    foreach (clear_cycle[i]) begin
+      if (clear_cycle[i] >= cycle) begin
+        continue;
+      end
+      first = clear_cycle[i] + (clear_delay >= 0 ? clear_delay : CLEAR_EDGE_FIRST);
+      last = clear_cycle[i] + (clear_delay >= 0 ? clear_delay : CLEAR_EDGE_LAST);
+      if (last > low_from) begin
+        low_from = last;
+      end
+      if (clear_sure[i] && clear_cycle[i] + STATUS_SETTLE <= cycle && first > high_from) begin
+        high_from = first;
+      end
+    end
+    late_low = 1'b0;
+    late_high = 1'b0;
+    for (int i = 0; i < dec_count; i++) begin
+      if (int'(info_record[i]) > DECISION_OFFSET) begin
+        late_cycle = int'(dec_record[i][47:16]);
+        if (late_cycle >= low_from && late_cycle + STATUS_SETTLE <= cycle) begin
+          late_low = 1'b1;
+        end
+        if (late_cycle >= high_from && late_cycle < cycle) begin
+          late_high = 1'b1;
+        end
+      end
+    end
+  endfunction
+
   // status bounds at an update edge in case cycle `cycle`: a packet counts once the transfer that ends it
   // is a handshake time old, and late once a late symbol has left as long ago
   task automatic check_status(input logic [7:0] status, input int cycle);
@@ -1091,10 +1187,8 @@ module cck_rsse_tb;
     int highest;
     bit late_low;
     bit late_high;
-    lowest = 0;
-    highest = 0;
-    late_low = 1'b0;
-    late_high = 1'b0;
+    lowest = status_packets;
+    highest = status_packets;
     for (int p = 0; p < packet_total; p++) begin
       if (packet_symbols[p] == 0 || packet_end[p] < 0) begin
         continue;
@@ -1106,16 +1200,7 @@ module cck_rsse_tb;
         lowest++;
       end
     end
-    for (int i = 0; i < dec_count; i++) begin
-      if (int'(info_record[i]) > DECISION_OFFSET) begin
-        if (int'(dec_record[i][47:16]) + STATUS_SETTLE <= cycle) begin
-          late_low = 1'b1;
-        end
-        if (int'(dec_record[i][47:16]) < cycle) begin
-          late_high = 1'b1;
-        end
-      end
-    end
+    late_bounds(cycle, late_low, late_high);
     $display("status %h at case cycle %0d: packets %0d, late %b (expected packets %0d to %0d, late %b to %b)",
              status, cycle, status[6:0], status[7], lowest, highest, late_low, late_high);
     if (highest > 127) begin
@@ -1131,10 +1216,10 @@ module cck_rsse_tb;
     end
   endtask
 
-  task automatic read_and_check_status();
+  task automatic read_and_check_status(input bit clear = 1'b0);
     logic [7:0] status;
     int cycle;
-    ring_read_status(status, cycle);
+    ring_read_status(status, cycle, clear);
     check_status(status, cycle);
   endtask
 
@@ -1242,6 +1327,7 @@ module cck_rsse_tb;
     end
     $display("core reset in case cycle %0d after %0d ring updates", case_cycle, updates_since_ring_reset);
     rst_n = 1'b0;
+    status_packets = 0;
     case_running = 1'b0;
     port_mode = PORT_RESET;
     hold_offer = next_transfer < transfer_count;
@@ -1256,6 +1342,7 @@ module cck_rsse_tb;
   task automatic reset_both_domains(input logic [7:0] first_values);
     rst_n = 1'b0;
     rst_ring_n = 1'b0;
+    status_packets = 0;
     wait_cycles(4);
 
     // From a random start a synchronized reset may already be low and never fall, so flops behind a
@@ -1297,12 +1384,23 @@ module cck_rsse_tb;
     power_window = "";
   endtask
 
-  // both resets released, the ring written and both clocks running, with no chip offered after the probe
-  // of the first ready cycle
+  // Both resets released, the ring written and both clocks running, with no chip offered after the probe
+  // of the first ready cycle. late_clr waits in the ring for an update at the first clk_ring edge after the
+  // first ready cycle, so the clear is accepted at idle well before the window opens.
   task automatic run_idle();
+    logic [15:0] word;
     reset_both_domains(IDLE_CONFIG);
+    ring_transfer({8'h00, IDLE_CONFIG | 8'h80}, word);
     release_to_idle();
+    idle_clear_open = 1'b1;
+    fork
+      begin
+        @(negedge clk_ring);
+        ring_update_now();
+      end
+    join_none
     wait_cycles(IDLE_SETTLE);
+    idle_clear_open = 1'b0;
     power_window = "idle";
     wait_cycles(IDLE_CYCLES);
     power_window = "";
@@ -1391,6 +1489,7 @@ module cck_rsse_tb;
     $display("the ring kept the new count from a core reset in cycle %0d after the packet's end on", first_new);
 
     core_reset_tent_off();
+    core_reset_in_clear();
   endtask
 
   // rst_n alone with the ring holding tent_off, in the cycle in which the pulse of the third symbol would
@@ -1508,6 +1607,7 @@ module cck_rsse_tb;
     end
 
     ring_reset_tent_off();
+    run_ring_reset_clears();
   endtask
 
   // rst_ring_n alone while a packet taken with tent_off is in flight, released in the cycle before the
@@ -1537,7 +1637,7 @@ module cck_rsse_tb;
       fail($sformatf("rst_ring_n released in case cycle %0d, not in the cycle before the first tap %0d", released,
                      first_tap));
     end
-    ring_shift_from_release({8'h00, held_config}, word);
+    ring_shift_from_release({8'h00, plain_config()}, word);
     ring_unlock();
     wait_case_done();
     read_and_check_status();
@@ -1616,7 +1716,8 @@ module cck_rsse_tb;
     both_resets_stopped();
   endtask
 
-  // ring updates near packet starts, ring bits 7:6 set to the packet index, status as packets leave
+  // ring updates near packet starts, ring bits 7:6 set to the packet index, status as packets leave. The
+  // updates of packets 2 and 3 carry late_clr.
   task automatic run_ring();
     int last_symbol;
     load_case(RING_CASE);
@@ -1648,7 +1749,8 @@ module cck_rsse_tb;
     ring_bits_readback();
   endtask
 
-  // each pattern of ring bits 7:6 written, updated and shifted out again
+  // each pattern of ring bits 7:6 written, updated and shifted out again: bit 6 reads back as written and
+  // bit 7 (late_clr) as 0, also after a second update without shifts
   task automatic ring_bits_readback();
     logic [15:0] word;
     logic [7:0] value;
@@ -1656,9 +1758,14 @@ module cck_rsse_tb;
     for (int pattern = 0; pattern < 4; pattern++) begin
       value = {pattern[1:0], held_config[5:0]};
       ring_write(value);
-      ring_transfer({8'h00, value}, word);
-      if (word[7:0] !== value) begin
-        fail($sformatf("ring bits 7:0 read back as %h after an update, written as %h", word[7:0], value));
+      if (value[LATE_CLEAR]) begin
+        @(negedge clk_ring);
+        ring_update_now();
+      end
+      ring_transfer({8'h00, plain_config()}, word);
+      if (word[7:0] !== {1'b0, value[6:0]}) begin
+        fail($sformatf("ring bits 7:0 read back as %h after an update, written as %h, expected %h", word[7:0], value,
+                       {1'b0, value[6:0]}));
       end
       $display("ring bits 7:6 written as %b read back as %b", value[7:6], word[7:6]);
     end
@@ -1758,9 +1865,7 @@ module cck_rsse_tb;
         ring_upd = 1'b0;
       end
     join_none
-    held_config = values;
-    ring_known = 16'h00ff;
-    updates_since_ring_reset++;
+    take_update();
     if (kind == RESET_RING) begin
       #(update_cycle + (real'(delay) + 0.5) * period_ns - $realtime);
     end else begin
@@ -1785,8 +1890,9 @@ module cck_rsse_tb;
   // rst_n alone in each cycle of an update's crossing: the ring keeps the update and the next packet uses
   // it. chip_ready rises at the seventh edge when the update came before the release, else later. These two
   // cases alternate because the first symbols of each decode otherwise on the other's values, which is not
-  // so for most pairs of cases, and each update changes tent_off with the other fields. A trial whose first
-  // packet has tent_off runs to its first decided symbol, since it has no tentative decision to show them.
+  // so for most pairs of cases, and each update changes tent_off with the other fields and carries
+  // late_clr. A trial whose first packet has tent_off runs to its first decided symbol, since it has no
+  // tentative decision to show them.
   task automatic core_reset_update_sweep();
     logic [7:0] values [2];
     string names [2];
@@ -1806,7 +1912,7 @@ module cck_rsse_tb;
       int pick;
       pick = (delay - UPDATE_FIRST_DELAY) % 2;
       ring_lock();
-      update_with_reset(values[pick], delay, RESET_CORE, update_time);
+      update_with_reset(values[pick] | 8'h80, delay, RESET_CORE, update_time);
       ring_unlock();
       load_case(names[pick]);
       wait_cycles(CORE_RESET_CYCLES - 1);
@@ -2122,6 +2228,396 @@ module cck_rsse_tb;
     compare_decisions(1'b0);
   endtask
 
+  // late_clr
+
+  int late_total = 0;
+  int late_release [EVENT_LIMIT];
+
+  // cycles of the case's late releases, in order
+  function automatic void find_late_releases();
+    late_total = 0;
+    for (int i = 0; i < dec_count; i++) begin
+      if (int'(info_record[i]) > DECISION_OFFSET) begin
+        late_release[late_total] = int'(dec_record[i][47:16]);
+        late_total++;
+      end
+    end
+  endfunction
+
+  // the clk edge that begins the core cycle in which `time_ns` falls, counted as edge_count counts
+  function automatic int edge_at(input real time_ns);
+    return edge_count + $rtoi((time_ns - edge_time) / period_ns + 1.0e-6);
+  endfunction
+
+  function automatic void start_case_at_edge(input int first_edge);
+    case_start_cycle = 0;
+    start_edge = first_edge;
+    idle_start = 1'b1;
+  endfunction
+
+  // an update edge in case cycle `cycle`, the low phase before it stretched by whole core periods so that
+  // the edge keeps its place within the core cycle
+  task automatic ring_update_at(input int cycle);
+    int edge_cycle;
+    forever begin
+      @(posedge clk_ring);
+      edge_cycle = cycle_at($realtime + ring_period_ns);
+      if (edge_cycle > cycle) begin
+        fail($sformatf("no clk_ring edge left for an update in case cycle %0d", cycle));
+      end
+      if (cycle_at($realtime + 2.0 * ring_period_ns) > cycle) begin
+        break;
+      end
+    end
+    ring_stretch_ns = real'(cycle - edge_cycle) * period_ns;
+    @(negedge clk_ring);
+    ring_update_now();
+    if (last_update_cycle != cycle) begin
+      fail($sformatf("update edge in case cycle %0d, aimed at %0d", last_update_cycle, cycle));
+    end
+  endtask
+
+  // update at the first clk_ring edge in case cycle `cycle` or later
+  task automatic ring_update_from(input int cycle);
+    do begin
+      @(negedge clk_ring);
+    end while (cycle_at($realtime + ring_period_ns / 2.0) < cycle);
+    ring_update_now();
+  endtask
+
+  // The clk edge at which the core takes an update's values, and late_clr acts, from the values that a first
+  // tap takes. Each probe starts the late case with its first tap `offset` cycles after an update edge that
+  // changes tent_off alone, stops it after the cycle of its first tentative pulse and resets the core. The
+  // first offset whose packet takes the new values is the cycle that the clear's edge begins.
+  task automatic measure_clear_edge();
+    logic [15:0] word;
+    logic [7:0] values;
+    logic [7:0] next_values;
+    int pulse_cycle;
+    int first_new;
+    bit pulse;
+    bit took_new;
+    leave_case();
+    load_case(LATE_CASE);
+    values = first_config();
+    pulse_cycle = int'(tent_record[0][47:16]);
+    if (tent_count == 0 || tent_symbol[0] != 0 || in_record[0][63:32] != 0 || accept_record[0] != 0) begin
+      fail($sformatf("case %s must take its first tap in cycle 0 and show its first symbol", case_name));
+    end
+    reset_both_domains(values ^ 8'h40);
+    ring_transfer({8'h00, values}, word);
+    release_to_idle();
+    first_new = PROBE_LAST_OFFSET + 1;
+    for (int offset = PROBE_FIRST_OFFSET; offset <= PROBE_LAST_OFFSET; offset++) begin
+      ring_lock();
+      @(negedge clk_ring);
+      start_case_at_edge(edge_at($realtime + ring_period_ns / 2.0) + offset);
+      ring_update_now();
+      next_values = values ^ 8'h40;
+      ring_transfer({8'h00, next_values}, word);
+      ring_unlock();
+      wait_case_cycle(pulse_cycle - 1);
+      leave_case();
+      @(negedge clk);
+      pulse = tent_valid;
+      if (pulse && tent_data !== tent_record[0][7:0]) begin
+        fail($sformatf("first tap %0d cycles after the update edge: tent_data %h, expected %h", offset, tent_data,
+                       tent_record[0][7:0]));
+      end
+      took_new = pulse == !values[TENT_OFF];
+      $display("first tap %0d cycles after the update edge takes the %s values (tent_off %b)", offset,
+               took_new ? "new" : "old", !pulse);
+      if (took_new && first_new > PROBE_LAST_OFFSET) begin
+        first_new = offset;
+      end
+      if (!took_new && first_new <= PROBE_LAST_OFFSET) begin
+        fail($sformatf("a first tap %0d cycles after the update edge takes the old values, one %0d cycles after it the new",
+                       offset, first_new));
+      end
+      if (took_new && offset < 0) begin
+        fail("a first tap before the update edge takes the new values");
+      end
+      if (!took_new && offset == PROBE_LAST_OFFSET) begin
+        fail($sformatf("a first tap %0d cycles after the update edge takes the old values", offset));
+      end
+      values = next_values;
+      assert_core_reset();
+      wait_cycles(CORE_RESET_CYCLES - 1);
+      release_to_idle();
+    end
+    clear_delay = first_new;
+    $display("the core takes an update's values at clk edge %0d after its update edge", clear_delay);
+    if (clear_delay < CLEAR_EDGE_FIRST || clear_delay > CLEAR_EDGE_LAST) begin
+      fail($sformatf("the core takes an update's values at clk edge %0d after its update edge, expected %0d or %0d",
+                     clear_delay, CLEAR_EDGE_FIRST, CLEAR_EDGE_LAST));
+    end
+  endtask
+
+  // Clears whose edge falls shortly before, at or after the edge that begins the cycle of a late release. An
+  // update repeated without shifts reads the status before the next late release: late is 1 exactly when
+  // the clear's edge came no later than the release's, since the set wins at a shared edge. The last late
+  // release then meets a clear at its own edge, and an update repeated without shifts must clear nothing.
+  task automatic late_clear_sweep();
+    int offsets [8];
+    int trial;
+    int late_cycle;
+    int update_cycle;
+    int read_cycle;
+    logic [15:0] word;
+    logic [7:0] status;
+    bit expected;
+    offsets = '{0, 1, -1, 0, 1, -2, 0, 2};
+    trial = 0;
+    ring_lock();
+    ring_transfer({8'h00, plain_config() | 8'h80}, word);
+    for (int k = 0; k + 1 < late_total && trial < $size(offsets); k++) begin
+      late_cycle = late_release[k];
+      update_cycle = late_cycle + offsets[trial] - clear_delay;
+      if (update_cycle < cycle_at($realtime) + 3 * RING_CYCLES
+          || update_cycle + CLEAR_COPY_CYCLES + 2 * RING_CYCLES >= late_release[k + 1]) begin
+        continue;
+      end
+      ring_update_at(update_cycle);
+      ring_update_from(update_cycle + CLEAR_COPY_CYCLES + 1);
+      read_cycle = last_update_cycle;
+      ring_transfer({8'h00, plain_config() | 8'h80}, word);
+      status = word[15:8];
+      check_status(status, read_cycle);
+      expected = offsets[trial] <= 0;
+      $display("clear edge %0d cycles from the edge of the late release in cycle %0d: late %b in cycle %0d",
+               offsets[trial], late_cycle, status[7], read_cycle);
+      if (status[7] !== expected) begin
+        fail($sformatf("late %b after a clear whose edge came %0d cycles from a late release's, expected %b",
+                       status[7], offsets[trial], expected));
+      end
+      trial++;
+    end
+    if (trial < $size(offsets)) begin
+      fail($sformatf("case %s has late releases for %0d of %0d clears", case_name, trial, $size(offsets)));
+    end
+
+    late_cycle = late_release[late_total - 1];
+    ring_update_at(late_cycle - clear_delay);
+    ring_update_from(last_update_cycle + CLEAR_COPY_CYCLES + 1);
+    read_cycle = last_update_cycle;
+    ring_transfer({8'h00, plain_config()}, word);
+    check_status(word[15:8], read_cycle);
+    if (word[15] !== 1'b1) begin
+      fail($sformatf("late 0 after a clear at the edge of the late release in cycle %0d", late_cycle));
+    end
+    ring_update_from(read_cycle + CLEAR_COPY_CYCLES + 1);
+    read_cycle = last_update_cycle;
+    ring_transfer({8'h00, plain_config()}, word);
+    check_status(word[15:8], read_cycle);
+    if (word[15] !== 1'b1) begin
+      fail("late 0 after an update repeated without shifts");
+    end
+    $display("late 1 after a clear at the edge of the late release in cycle %0d and after an update repeated without shifts",
+             late_cycle);
+    ring_unlock();
+  endtask
+
+  // Read and clear at idle with clk stopped from before the update edge until after the 16 shifts of the
+  // read, so the held late_clr waits 17 clk_ring edges for the core. The core then takes the update as if
+  // its edge had come in the cycle in which clk stopped.
+  task automatic clear_with_core_clock_stopped();
+    logic [15:0] word;
+    real stop_time;
+    int stop_cycle;
+    int paused;
+    ring_lock();
+    ring_transfer({8'h00, plain_config() | 8'h80}, word);
+    @(cycle_done);
+    stop_time = $realtime;
+    stop_cycle = case_cycle;
+    core_clock_stopped = 1'b1;
+    @(negedge clk_ring);
+    ring_upd = 1'b1;
+    @(negedge clk_ring);
+    ring_upd = 1'b0;
+    take_update();
+    ring_transfer({8'h00, plain_config()}, word);
+    check_status(word[15:8], stop_cycle);
+
+    // clk runs again from a low phase, on its old grid
+    paused = $rtoi(($realtime - stop_time) / period_ns) + 1;
+    #(stop_time + (real'(paused) + 0.25) * period_ns - $realtime);
+    core_clock_stopped = 1'b0;
+    case_base_time += real'(paused) * period_ns;
+    note_clear(stop_cycle, 1'b1);
+    $display("clk stopped for %0d cycles from case cycle %0d around a clear, status %h read before it", paused,
+             stop_cycle, word[15:8]);
+    ring_unlock();
+  endtask
+
+  // The late case twice, the second time from idle without a reset. Before the first pass the clear's edge is
+  // measured. In the first pass clears meet late releases. In the idle time between the passes a clear reads
+  // late as 1 and clears it with clk stopped, a read shows 0, and a second clear comes with no update after
+  // it until the second pass has set late again, which must then read 1. A clear at idle with clk running
+  // ends the run.
+  task automatic run_late_clear();
+    measure_clear_edge();
+    leave_case();
+    load_case(LATE_CASE);
+    find_late_releases();
+    start_from_reset(first_config());
+    fork
+      late_clear_sweep();
+    join_none
+    wait_case_done();
+    wait (!ring_busy);
+    read_and_check_status();
+    clear_with_core_clock_stopped();
+    wait_case_cycle(case_cycle + STATUS_SETTLE);
+    read_and_check_status();
+    read_and_check_status(1'b1);
+
+    leave_case();
+    status_packets = (status_packets + packets_before(packet_total)) % 128;
+    load_case(LATE_CASE);
+    start_case_from_idle();
+    wait_case_cycle(late_release[0] + STATUS_SETTLE);
+    read_and_check_status();
+    wait_case_done();
+    read_and_check_status(1'b1);
+    wait_case_cycle(case_cycle + STATUS_SETTLE);
+    read_and_check_status();
+  endtask
+
+  // rst_n alone while late is 1, then rst_n in the middle of a clear's crossing while late is 1 again. Each
+  // time the case starts again with its first tap in the first ready cycle, and late reads 0 until the
+  // case's first late release and 1 after it. After the second reset the core takes the held late_clr at 1
+  // with the other fields, which clears nothing that a symbol sets later.
+  task automatic core_reset_in_clear();
+    real update_time;
+    leave_case();
+    load_case(LATE_CASE);
+    find_late_releases();
+    start_from_reset(first_config());
+    for (int round = 0; round < 2; round++) begin
+      wait_case_cycle(late_release[0] + STATUS_SETTLE);
+      read_and_check_status();
+      if (round == 0) begin
+        assert_core_reset();
+      end else begin
+        ring_lock();
+        update_with_reset(plain_config() | 8'h80, RESET_IN_CLEAR_DELAY, RESET_CORE, update_time);
+        ring_unlock();
+      end
+      load_case(LATE_CASE);
+      wait_cycles(CORE_RESET_CYCLES - 1);
+      release_to_first_ready(7, int'(in_record[0][63:32]));
+      wait_case_cycle(STATUS_SETTLE);
+      read_and_check_status();
+    end
+    wait_case_cycle(late_release[0] + STATUS_SETTLE);
+    read_and_check_status();
+    wait_case_done();
+    read_and_check_status();
+  endtask
+
+  // rst_ring_n in cycle `delay` of the crossing of a clear whose update edge follows a late release. A reset
+  // before the update edge loses the update and late stays 1. One from cycle 7 on comes after the clear's
+  // edge and late reads 0. In between either is allowed. The status is read from the seventh clk_ring edge
+  // after the release, ahead of the next late release, and the read loads late_clr for the next trial.
+  task automatic ring_reset_in_clear(input int delay, input int late_cycle);
+    real update_time;
+    real update_cycle;
+    logic [7:0] status;
+    do begin
+      @(negedge clk_ring);
+    end while (cycle_at($realtime + ring_period_ns / 2.0) <= late_cycle);
+    ring_upd = 1'b1;
+    update_time = $realtime + ring_period_ns / 2.0;
+    update_cycle = case_base_time + real'(cycle_at(update_time)) * period_ns;
+    fork
+      begin
+        #(update_time + 0.1 - $realtime);
+        ring_upd = 1'b0;
+      end
+    join_none
+    if (delay >= 0) begin
+      note_clear(cycle_at(update_time), delay >= CLEAR_EDGE_LAST);
+    end
+    take_update();
+    #(update_cycle + (real'(delay) + 0.5) * period_ns - $realtime);
+    ring_reset_pulse(1'b1);
+    ring_read_copy(RING_COPY_EDGES + 1, status, 1'b1);
+    check_status(status, last_update_cycle);
+    $display("rst_ring_n in cycle %0d of the crossing of a clear after the late release %0d: late %b", delay, late_cycle,
+             status[7]);
+    if (delay < 0 && status[7] !== 1'b1) begin
+      fail($sformatf("late 0 after a ring reset before the update edge of a clear, in cycle %0d", delay));
+    end
+    if (delay >= CLEAR_EDGE_LAST && status[7] !== 1'b0) begin
+      fail($sformatf("late 1 after a ring reset in cycle %0d of a clear's crossing", delay));
+    end
+  endtask
+
+  // The ring resets of the clear sweep over as many passes of the late case as they need. Then rst_ring_n
+  // alone while the held late_clr is 1 and late has been set again: the reset clears the held bit before the
+  // core captures the reset values, so late stays 1. A shift held high from the release, then an update,
+  // reads late as 1 and clears it.
+  task automatic run_ring_reset_clears();
+    int delay;
+    int k;
+    int group;
+    logic [15:0] word;
+    delay = UPDATE_FIRST_DELAY;
+    k = late_total;
+    while (delay <= UPDATE_LAST_DELAY) begin
+      if (k + 1 >= late_total) begin
+        if (k < late_total) begin
+          wait_case_done();
+          read_and_check_status();
+        end
+        leave_case();
+        load_case(LATE_CASE);
+        find_late_releases();
+        start_from_reset(first_config());
+        ring_lock();
+        ring_transfer({8'h00, plain_config() | 8'h80}, word);
+        ring_unlock();
+        k = 0;
+      end
+      if (late_release[k] > cycle_at($realtime)
+          && late_release[k] + RING_WINDOW + 2 * RING_RESET_CYCLES + (RING_COPY_EDGES + 2) * RING_CYCLES
+             < late_release[k + 1]) begin
+        ring_lock();
+        ring_reset_in_clear(delay, late_release[k]);
+        ring_unlock();
+        delay++;
+      end
+      k++;
+    end
+
+    group = late_total - 1;
+    while (group > 0 && late_release[group] - late_release[group - 1] < RING_CYCLES) begin
+      group--;
+    end
+    if (group <= k || late_release[group] - 2 * RING_WINDOW < cycle_at($realtime) + RING_CYCLES) begin
+      fail($sformatf("case %s has no late release left for a ring reset with late_clr held", case_name));
+    end
+    ring_lock();
+    ring_update_from(late_release[group] - 2 * RING_WINDOW);
+    do begin
+      @(negedge clk_ring);
+    end while (cycle_at($realtime) <= late_release[late_total - 1]);
+    $display("rst_ring_n in case cycle %0d with late_clr held since cycle %0d and late releases from cycle %0d",
+             cycle_at($realtime), last_update_cycle, late_release[group]);
+    ring_reset_pulse(1'b1);
+    ring_shift_from_release({8'h00, plain_config() | 8'h80}, word);
+    @(negedge clk_ring);
+    ring_update_now();
+    ring_transfer({8'h00, plain_config()}, word);
+    check_status(word[15:8], last_update_cycle);
+    ring_unlock();
+    wait_case_cycle(case_cycle + STATUS_SETTLE);
+    read_and_check_status();
+    wait_case_done();
+    read_and_check_status();
+  endtask
+
   // Each run is a process of its own and starts when main names it. One process with every run in it
   // builds into a single function that the compiler takes long over.
   typedef enum int {
@@ -2147,7 +2643,11 @@ module cck_rsse_tb;
 
   initial begin : plain_runs
     wait (run_started == RUN_PLAIN);
-    run_plain_case(test_name, test_name == "workload" || test_name == "workload55", test_name == "workload");
+    if (test_name == LATE_CASE) begin
+      run_late_clear();
+    end else begin
+      run_plain_case(test_name, test_name == "workload" || test_name == "workload55", test_name == "workload");
+    end
     if (test_name == "backtoback") begin
       run_tent_switch();
     end
