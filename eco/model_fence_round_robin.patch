Revision B: the reference model keeps the completion turn over the streams and the absent-stream slot, forgotten at a core reset, and holds every fence whose ready edge the traffic fixes to that turn and to a wait of at most STREAMS cycles (interface specification, section "Fences and the completion port")

--- a/model/l2f_model.sv
+++ b/model/l2f_model.sv
@@ -237,6 +237,10 @@
     longint accepted = 0;
     longint mark = 0;
     longint completed = NEVER;
+    // edge at which the completion shows when no other fence is ready, where the traffic fixes it
+    longint alone = NEVER;
+    bit passed = 1'b0;
+    bit overdue = 1'b0;
   endclass
 
   class l2f_entry;
@@ -662,6 +666,18 @@
     int reads_checked = 0;
     int valid_reads_checked = 0;
     int fences_completed = 0;
+
+    // completion order: entries 0 to streams-1 are the streams, entry streams is the absent-stream slot, and
+    // turn is the entry after the one that completed last
+    int turn = 0;
+    int fence_edges = 0;
+    int absent_fence_edges = 0;
+    int fences_bounded = 0;
+    int fences_overdue = 0;
+    longint longest_wait = 0;
+    string turn_message = "";
+    string wait_message = "";
+    l2f_fence head;
     int fill_lines = 0;
     int register_reads_checked = 0;
 
@@ -689,6 +705,7 @@
         fill_accepts[s] = new();
       pending = '0;
       stopped = '0;
+      turn = 0;
       last_read = null;
       last_writer = null;
       retired.delete();
@@ -798,10 +815,79 @@
       fence.accepted = now;
       fence.mark = (queue < 8) ? fill_seq[queue] : 0;
       waiting = fences[queue];
+
+      // ready a fixed delay after acceptance in the slot, or in an empty queue with no fill pending
+      if (fence_edges != 0 && queue == ABSENT_SLOT)
+        fence.alone = now + absent_fence_edges;
+      else if (fence_edges != 0 && fill_accepts[queue].items.size() == 0 && waiting.items.size() == 0)
+        fence.alone = now + fence_edges;
+
       waiting.items.push_back(fence);
       return fence;
     endfunction
 
+    function int turn_entry(int queue);
+      return (queue < streams) ? queue : streams;
+    endfunction
+
+    // 0 for the entry that the next completion serves first
+    function int turn_rank(int queue);
+      return (turn_entry(queue) - turn + streams + 1) % (streams + 1);
+    endfunction
+
+    // A fence that is ready takes the port unless the one chosen comes before it in turn, so it leaves within
+    // streams cycles of the edge it would have alone.
+    function void check_turn(longint now, int queue, l2f_fence fence);
+      int rank;
+      rank = turn_rank(queue);
+      turn_message = "";
+      if (fence.alone != NEVER) begin
+        fences_bounded++;
+        if (now < fence.alone)
+          turn_message = $sformatf("stream %0d fence tag %0d completed at %0d, before its earliest edge %0d",
+                                   fence.stream_field, fence.tag, now, fence.alone);
+        if (now - fence.alone > longest_wait)
+          longest_wait = now - fence.alone;
+      end
+      for (int q = 0; q <= ABSENT_SLOT; q++) begin
+        if (q != queue && fences[q].items.size() != 0) begin
+          head = fences[q].items[0];
+          if (head.alone <= now && !head.passed && (((q < streams) ? q : streams) - turn + streams + 1) %
+              (streams + 1) < rank) begin
+            head.passed = 1'b1;
+            if (turn_message == "")
+              turn_message = $sformatf("stream %0d fence tag %0d left at %0d before stream %0d tag %0d, ready from %0d",
+                                       fence.stream_field, fence.tag, now, head.stream_field, head.tag, head.alone);
+          end
+        end
+      end
+      turn = (turn_entry(queue) + 1) % (streams + 1);
+    endfunction
+
+    // every edge: a ready fence is served or waits behind another, and never for more than streams cycles
+    function string check_waits(longint now, bit served);
+      wait_message = "";
+      for (int q = 0; q <= ABSENT_SLOT; q++) begin
+        if (fences[q].items.size() != 0) begin
+          head = fences[q].items[0];
+          if (head.alone <= now && !served && !head.passed) begin
+            head.passed = 1'b1;
+            if (wait_message == "")
+              wait_message = $sformatf("no completion at %0d while stream %0d fence tag %0d is ready from %0d", now,
+                                       head.stream_field, head.tag, head.alone);
+          end
+          if (head.alone <= now && now - head.alone >= streams && !head.overdue) begin
+            head.overdue = 1'b1;
+            fences_overdue++;
+            if (wait_message == "")
+              wait_message = $sformatf("stream %0d fence tag %0d, ready from %0d, waits at %0d, past the bound %0d",
+                                       head.stream_field, head.tag, head.alone, now, streams);
+          end
+        end
+      end
+      return wait_message;
+    endfunction
+
     function l2f_acceptance accept_command(longint now, bit [255:0] raw);
       l2f_acceptance result = new();
       l2f_descriptor command = new(raw);
@@ -909,6 +995,7 @@
       void'(waiting.items.pop_front());
       fence.completed = now;
       fences_completed++;
+      check_turn(now, queue, fence);
 
       // every earlier fill line of the stream is now in the arrays
       if (queue < 8) begin
@@ -926,6 +1013,12 @@
         end
         if (fill_open == 0)
           fill_idle_since = now;
+
+        // the next fence, with no fill pending ahead of it, is ready in the cycle after this one left
+        if (fence_edges != 0 && waiting.items.size() != 0 &&
+            (accepts.items.size() == 0 || accepts.items[0] > waiting.items[0].accepted))
+          waiting.items[0].alone = (waiting.items[0].accepted + fence_edges > now + 1) ?
+                                   waiting.items[0].accepted + fence_edges : now + 1;
       end
 
       foreach (errors[i])
@@ -934,7 +1027,7 @@
           if (errors[i].last == NEVER)
             errors[i].last = now;
         end
-      return "";
+      return turn_message;
     endfunction
 
     function int fences_outstanding();
