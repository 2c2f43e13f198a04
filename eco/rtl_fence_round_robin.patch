Revision B: fences ready in the same cycle complete in round-robin order over the streams and the absent-stream slot (interface specification, section "Fences and the completion port")

--- a/rtl/l2f_fence.v
+++ b/rtl/l2f_fence.v
@@ -65,32 +65,55 @@
     end
   endgenerate
 
-  // one completion per cycle, lowest stream first, absent-stream slot last
-  reg [STREAMS-1:0] pop;
-  reg               slot_take;
+  // one completion per cycle, in turn over the streams and then the absent-stream slot, from the entry after the
+  // last one that left
+  wire [STREAMS:0] requests = {slot_valid, fence_done};
+
+  reg [2:0]         turn;
+  reg [STREAMS:0]   grant;
   reg               found;
+  reg [2:0]         turn_next;
   reg [7:0]         tag;
   reg [2:0]         stream_field;
   reg               status;
 
+  integer pass;
+  integer requester;
   integer index;
 
   always @(*) begin
-    pop = {STREAMS{1'b0}};
+    grant = {(STREAMS + 1){1'b0}};
     found = 1'b0;
+    for (pass = 0; pass < 2; pass = pass + 1) begin
+      for (requester = 0; requester <= STREAMS; requester = requester + 1) begin
+        if (requests[requester] & !found & ((requester[2:0] >= turn) == (pass == 0))) begin
+          grant[requester] = 1'b1;
+          found = 1'b1;
+        end
+      end
+    end
+  end
+
+  always @(*) begin
     tag = slot_tag;
     stream_field = slot_stream;
     status = 1'b1;
+    turn_next = 3'd0;
     for (index = 0; index < STREAMS; index = index + 1) begin
-      if (fence_done[index] & !found) begin
-        pop[index] = 1'b1;
-        found = 1'b1;
+      if (grant[index]) begin
         tag = head_tag[8*index +: 8];
         stream_field = index[2:0];
         status = head_error[index] | stopped[index];
+        turn_next = index[2:0] + 3'd1;
       end
     end
-    slot_take = slot_valid & !found;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      turn <= 3'd0;
+    else if (found)
+      turn <= turn_next;
   end
 
   reg        completion_valid;
@@ -100,15 +123,15 @@
     if (!rst_n)
       completion_valid <= 1'b0;
     else
-      completion_valid <= found | slot_take;
+      completion_valid <= found;
   end
 
   always @(posedge clk) begin
     completion_word <= {status, stream_field, tag};
   end
 
-  assign fence_pop = pop;
-  assign slot_pop = slot_take;
+  assign fence_pop = grant[STREAMS-1:0];
+  assign slot_pop = grant[STREAMS];
   assign cmp_valid = completion_valid;
   assign cmp_data = {4'b0, completion_word};
 
