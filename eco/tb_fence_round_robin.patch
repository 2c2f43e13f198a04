Revision B: the completion-order checks of the bench follow the round-robin turn that the model predicts, the bound of STREAMS cycles is checked at the ports, and +test=fence_rotation floods stream 0 beside the other entries (interface specification, section "Fences and the completion port")

--- a/tb/l2f_tb.sv
+++ b/tb/l2f_tb.sv
@@ -7,6 +7,10 @@
   localparam int READ_LATENCY = 6;
   localparam int QUEUE_ENTRIES = 4;
   localparam int RESET_CYCLES = 8;
+  // edges from acceptance to completion of a fence that nothing holds back, in a stream's queue and in the
+  // absent-stream slot; the fence_rotation test checks both
+  localparam int FENCE_EDGES = 5;
+  localparam int ABSENT_FENCE_EDGES = 5;
 
   // clocks
   real period_ns = 1.0;
@@ -508,6 +512,12 @@
     queue_readback();
   endfunction
 
+  function automatic void check_fence_waits();
+    string message = model.check_waits(cycle, cmp_valid === 1'b1);
+    if (message != "")
+      fail(message);
+  endfunction
+
   function automatic void check_ready_rules();
     while (occupancy_checks.size() != 0 && occupancy_checks[0].accepted + 9 <= cycle)
       check_occupancy(occupancy_checks.pop_front());
@@ -568,6 +578,7 @@
       observe_command();
       observe_read_return();
       observe_completion();
+      check_fence_waits();
       check_ready_rules();
     end
     track_core_reset();
@@ -1288,8 +1299,6 @@
     l2f_command_item fill;
     l2f_command_item fence;
     l2f_command_item other;
-    longint reference;
-    int collisions;
     bit [31:0] value;
 
     enable_streams(8'h0F);
@@ -1446,47 +1455,24 @@
     $display("cmd_ready[0] low with cmd_ready[1] high for %0d cycles", full_queue_cycles);
     section_end();
 
-    // R1: fences that are ready in the same cycle leave lowest stream first, so stream 0's completion
-    // time is the same whatever the offset of the other fence
-    section("R1 completion port: stream 0 never waits for stream 2 or the absent slot");
+    // R1: fences that are ready in the same cycle leave in turn from the entry after the one that completed
+    // last. Without a lead that is the other entry, because stream 0 or 1 completed last; a lead fence of the
+    // other entry, completed just before, puts stream 0 or 1 first.
+    section("R1 completion port: stream 0 against stream 2 and stream 1 against the absent slot, in turn");
     prefill(100, 16);
-    for (int pass = 0; pass < 2; pass++) begin
-      reference = -1;
-      collisions = 0;
-      for (int offset = 1; offset <= 40; offset++) begin
-        longint start;
-        quiet_gap();
-        if (cycle % 2 != 0)
-          step();
-        start = cycle + 4;
-        fill = command(memset(pass, 128 * 100 + 7, 16 * 128), start);
-        fence = command(l2f_descriptor::fence(pass, next_tag()), start + 1);
-        other = command(l2f_descriptor::fence(pass == 0 ? 2 : 6, next_tag()), start + 1 + offset);
-        if (pass == 1)
-          void'(command(memset(5, 0, 128), start + 2 + offset));
-        wait_fence(fence);
-        wait_fence(other);
-        if (fill.accepted != start || fence.accepted != start + 1 || other.accepted != start + 1 + offset)
-          fail("bench: commands were not accepted at the planned edges");
-        else if (reference < 0)
-          reference = fence.fence.completed - start;
-        else if (fence.fence.completed - start != reference)
-          fail($sformatf("stream %0d fence took %0d cycles with the other fence at offset %0d, %0d otherwise", pass,
-                         fence.fence.completed - start, offset, reference));
-        if (other.fence != null && fence.fence != null && other.fence.completed == fence.fence.completed + 1)
-          collisions++;
-      end
-      $display("completion offsets where the second fence followed at once: %0d", collisions);
-    end
+    for (int pass = 0; pass < 4; pass++)
+      meet_sweep(pass % 2, (pass % 2 == 0) ? 2 : 6, pass >= 2, 1'b0, 1, 40);
     settle();
     section_end();
 
-    // A fence of an idle stream is ready once it reaches the head of its queue, and the queues are alike. So a
-    // fence that was at the head of its queue when accepted completes before any fence of a higher stream
-    // accepted later. Reads of bank 0 in every cycle keep the other stream's lines, all in bank 0, waiting in
-    // the fill buffer meanwhile.
-    section("fences of idle streams in acceptance order while another stream's lines wait");
+    // A fence of an idle stream is ready a fixed delay after acceptance, so the model holds each of these to the
+    // turn and to the bound. Reads of bank 0 in every cycle keep the other stream's lines, all in bank 0, waiting
+    // in the fill buffer meanwhile.
+    section("fences of idle streams in turn while another stream's lines wait");
     for (int busy = 0; busy < 2; busy++) begin
+      int held;
+      int waited;
+      int overtaken;
       l2f_command_item rounds[$];
       longint start;
       settle();
@@ -1507,23 +1493,221 @@
       settle();
       if (fill.accepted >= start)
         fail("bench: the fill was accepted after the first fence round");
+      held = 0;
+      waited = 0;
+      overtaken = 0;
       foreach (rounds[i]) begin
-        l2f_command_item later = null;
-        bit at_head = rounds[i].fence != null;
-        for (int j = 0; j < i; j++)
-          if (rounds[j].stream == rounds[i].stream &&
-              (rounds[j].fence == null || rounds[j].fence.completed >= rounds[i].accepted))
-            at_head = 1'b0;
+        if (rounds[i].fence == null || rounds[i].fence.alone == NEVER) begin
+          fail($sformatf("bench: stream %0d fence accepted at %0d has no known ready edge", rounds[i].stream,
+                         rounds[i].accepted));
+          continue;
+        end
+        held++;
+        if (rounds[i].fence.completed > rounds[i].fence.alone)
+          waited++;
         for (int j = i + 1; j < rounds.size(); j++)
-          if (at_head && rounds[j].stream > rounds[i].stream && rounds[j].accepted > rounds[i].accepted &&
-              rounds[j].fence != null && rounds[j].fence.completed < rounds[i].fence.completed)
-            later = rounds[j];
-        if (later != null)
-          fail($sformatf("stream %0d fence accepted at %0d completed at %0d, after stream %0d's accepted at %0d",
-                         rounds[i].stream, rounds[i].accepted, rounds[i].fence.completed, later.stream,
-                         later.accepted));
+          if (rounds[j].fence != null && rounds[j].fence.completed < rounds[i].fence.completed)
+            overtaken++;
       end
+      $display("busy stream %0d: %0d idle-stream fences held to the turn, %0d waited, %0d left after a later one",
+               busy, held, waited, overtaken);
+    end
+    section_end();
+  endtask
+
+  // Stream slow has a 16-line memset and a fence, and a fence of quick, which is ready a fixed delay after
+  // acceptance, follows offset cycles later. Alone, the fence of slow completes a fixed number of edges after the
+  // memset. Where the two become ready in the same cycle, the one first in turn leaves then and the other one
+  // cycle later.
+  task automatic meet_sweep(int slow, int quick, bit lead, bit reset, int first_offset, int last_offset);
+    l2f_command_item fill;
+    l2f_command_item fence;
+    l2f_command_item other;
+    longint reference = -1;
+    int meetings = 0;
+    int followed = 0;
+    int leader = -1;
+    bit first = 1'b0;
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      longint start;
+      longint alone;
+      longint expected;
+      quiet_gap();
+      if (lead) begin
+        other = command(l2f_descriptor::fence(quick, next_tag()));
+        wait_fence(other);
+        quiet_gap();
+      end
+      if (reset) begin
+        rst_n = 1'b0;
+        step(RESET_CYCLES);
+        rst_n = 1'b1;
+        step(12);
+        if (model.turn != 0)
+          fail("bench: the model kept its turn across a core reset");
+      end
+      if (cycle % 2 != 0)
+        step();
+      first = model.turn_rank(slow) < model.turn_rank(quick);
+      start = cycle + 4;
+      fill = command(memset(slow, 128 * 100 + 7, 16 * 128), start);
+      fence = command(l2f_descriptor::fence(slow, next_tag()), start + 1);
+      other = command(l2f_descriptor::fence(quick, next_tag()), start + 1 + offset);
+      if (quick >= STREAMS)
+        void'(command(memset(quick - 1, 0, 128), start + 2 + offset));
+      wait_fence(fence);
+      wait_fence(other);
+      if (fill.accepted != start || fence.accepted != start + 1 || other.accepted != start + 1 + offset) begin
+        fail("bench: commands were not accepted at the planned edges");
+        continue;
+      end
+      if (other.fence.alone == NEVER) begin
+        fail($sformatf("bench: stream %0d fence has no known ready edge", quick));
+        continue;
+      end
+      if (reference < 0) begin
+        reference = fence.fence.completed - start;
+        continue;
+      end
+      alone = start + reference;
+      expected = (other.fence.alone == alone && !first) ? alone + 1 : alone;
+      if (other.fence.alone == alone) begin
+        meetings++;
+        leader = first ? slow : quick;
+      end
+      if (other.fence.completed == fence.fence.completed + 1)
+        followed++;
+      if (fence.fence.completed != expected)
+        fail($sformatf("stream %0d fence completed at %0d, expected %0d, stream %0d ready at %0d and %s in turn", slow,
+                       fence.fence.completed, expected, quick, other.fence.alone, first ? "second" : "first"));
+    end
+    $display("stream %0d against stream %0d %s: the fences met at %0d offsets with stream %0d first in turn",
+             slow, quick, reset ? "after a core reset" : (lead ? "after a lead fence" : "after its own fence"),
+             meetings, leader);
+    $display("the second fence followed at once at %0d offsets", followed);
+    if (meetings == 0)
+      fail("bench: the two fences never became ready in the same cycle");
+  endtask
+
+  // A short fill ahead of stream 0's first fence holds its queue until it is full, and each fence behind it is
+  // ready in the cycle after the one before leaves. Each entry's longest wait past its ready edges is printed. With
+  // cut, a core reset comes that many cycles later instead.
+  task automatic rotation_flood(int stream0_fences, int other_fences, int cut);
+    l2f_command_item flood[$];
+    longint longest[STREAMS+1] = '{default: 0};
+    int counts[STREAMS+1] = '{default: 0};
+    longint ready_from = NEVER;
+    longint ready_until = NEVER;
+    longint others_done = 0;
+    int unknown = 0;
+    int gaps = 0;
+    void'(command(memset(0, 128 * 200, 4 * 128)));
+    void'(command(l2f_descriptor::fence(0, next_tag())));
+    for (int round = 0; round < stream0_fences; round++) begin
+      flood.push_back(command(l2f_descriptor::fence(0, next_tag())));
+      if (round < other_fences)
+        for (int entry = 1; entry <= STREAMS; entry++)
+          flood.push_back(command(l2f_descriptor::fence((entry < STREAMS) ? entry : STREAMS + round % 4,
+                                                         next_tag())));
+    end
+    if (cut > 0) begin
+      step(cut);
+      rst_n = 1'b0;
+      step(RESET_CYCLES);
+      cmd_queue.delete();
+      rst_n = 1'b1;
+      step(12);
+      if (model.fences_outstanding() != 0)
+        fail("bench: the model kept fences across a core reset");
+      $display("rotation cut by a core reset after %0d cycles", cut);
+      return;
     end
+    settle();
+
+    foreach (flood[i]) begin
+      l2f_fence fence = flood[i].fence;
+      int entry = (flood[i].stream < STREAMS) ? flood[i].stream : STREAMS;
+      if (fence == null || fence.alone == NEVER) begin
+        unknown++;
+        continue;
+      end
+      counts[entry]++;
+      if (fence.completed - fence.alone > longest[entry])
+        longest[entry] = fence.completed - fence.alone;
+      if (entry != 0 && fence.completed > others_done)
+        others_done = fence.completed;
+    end
+
+    // stream 0 holds a ready fence from its first ready edge for as long as the other entries have fences
+    foreach (flood[i]) begin
+      l2f_fence fence = flood[i].fence;
+      if (flood[i].stream != 0 || fence == null || fence.alone == NEVER)
+        continue;
+      if (ready_from == NEVER)
+        ready_from = fence.alone;
+      else if (fence.alone > ready_until + 1 && ready_until < others_done)
+        gaps += int'(fence.alone - ready_until - 1);
+      ready_until = fence.completed;
+    end
+    if (unknown != 0)
+      fail($sformatf("bench: %0d fences of the rotation have no known ready edge", unknown));
+    $display("stream 0 ready from %0d to %0d but for %0d cycles, the other entries done at %0d", ready_from,
+             ready_until, gaps, others_done);
+    if (gaps != 0 || ready_until < others_done)
+      fail("bench: stream 0 did not offer a ready fence in every cycle while the other entries had fences");
+    for (int entry = 0; entry <= STREAMS; entry++)
+      $display("%s: %0d fences, longest wait past the ready edge %0d cycles",
+               (entry < STREAMS) ? $sformatf("stream %0d", entry) : "absent-stream slot", counts[entry],
+               longest[entry]);
+  endtask
+
+  // Stream 0 offers a ready fence in every cycle while the other streams and the absent-stream slot hold ready
+  // fences too. Every miss is reported, so the run shows the wait of each fence.
+  task automatic test_fence_rotation();
+    l2f_command_item fence;
+    l2f_command_item chain[$];
+
+    keep_going = 1'b1;
+    enable_streams(8'h0F);
+
+    section("fence delays with nothing else ready");
+    quiet_gap();
+    fence = command(l2f_descriptor::fence(1, next_tag()));
+    wait_fence(fence);
+    if (fence.fence != null && fence.fence.completed != fence.accepted + FENCE_EDGES)
+      fail($sformatf("a fence of an idle stream took %0d edges, expected %0d", fence.fence.completed - fence.accepted,
+                     FENCE_EDGES));
+    quiet_gap();
+    fence = command(l2f_descriptor::fence(5, next_tag()));
+    wait_fence(fence);
+    if (fence.fence != null && fence.fence.completed != fence.accepted + ABSENT_FENCE_EDGES)
+      fail($sformatf("an absent-stream fence took %0d edges, expected %0d", fence.fence.completed - fence.accepted,
+                     ABSENT_FENCE_EDGES));
+    quiet_gap();
+    for (int i = 0; i < 6; i++)
+      chain.push_back(command(l2f_descriptor::fence(3, next_tag())));
+    settle();
+    foreach (chain[i])
+      if (chain[i].fence != null && chain[i].fence.completed != chain[i].fence.alone)
+        fail($sformatf("a fence of stream 3 completed at %0d, ready from %0d with nothing else ready",
+                       chain[i].fence.completed, chain[i].fence.alone));
+    section_end();
+
+    section("rotation: stream 0 offers a ready fence in every cycle");
+    quiet_gap();
+    rotation_flood(120, 20, 0);
+    section_end();
+
+    section("rotation cut by a core reset, then again");
+    quiet_gap();
+    rotation_flood(120, 20, 40);
+    quiet_gap();
+    rotation_flood(60, 10, 0);
+    section_end();
+
+    // a lead fence of stream 1 leaves the turn at stream 2 before each reset
+    section("turn restarts at stream 0 after a core reset");
+    meet_sweep(2, 1, 1'b1, 1'b1, 28, 40);
     section_end();
   endtask
 
@@ -2030,6 +2214,8 @@
     if ($value$plusargs("trace_line=%d", model.memory.trace_line))
       void'($value$plusargs("trace_byte=%d", model.memory.trace_byte));
     random = new(seed);
+    model.fence_edges = FENCE_EDGES;
+    model.absent_fence_edges = ABSENT_FENCE_EDGES;
     case (test_name)
       "workload": cycle_limit = 60000;
       "random": cycle_limit = 40000;
@@ -2039,6 +2225,7 @@
       "core_reset": cycle_limit = 40000;
       "axil_reset": cycle_limit = 20000;
       "contention": cycle_limit = 40000;
+      "fence_rotation": cycle_limit = 20000;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $fatal(1, "unknown test");
@@ -2055,6 +2242,7 @@
       "core_reset": test_core_reset();
       "axil_reset": test_axil_reset();
       "contention": test_contention();
+      "fence_rotation": test_fence_rotation();
       default: ;
     endcase
     settle();
@@ -2066,6 +2254,8 @@
     $display("reads checked %0d (%0d valid), fences %0d, fill lines %0d, register reads %0d",
              model.reads_checked, model.valid_reads_checked, model.fences_completed, model.fill_lines,
              model.register_reads_checked);
+    $display("fences held to the turn bound %0d, longest wait %0d cycles, %0d over the bound of %0d",
+             model.fences_bounded, model.longest_wait, model.fences_overdue, STREAMS);
     $display("largest read latency %0d edges, uncontended %0d; %0d reads had more than one legal value",
              max_latency, max_quiet_latency, model.memory.open_reads);
     if (failures != 0) begin
