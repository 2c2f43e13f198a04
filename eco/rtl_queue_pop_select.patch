Revision B: the queue's count and ready take the late pop of the round-robin fence completion as a final select, so that the choice among ready fences fits the clock (interface specification, section "Fences and the completion port"; the ECO's first trial missed setup at the queues' ready registers)

--- a/rtl/l2f_cmd_queue.v
+++ b/rtl/l2f_cmd_queue.v
@@ -18,11 +18,19 @@
   reg [1:0] read_pointer;
   reg       ready_reg;
 
-  wire [2:0] count_next = count + {2'b0, push} - {2'b0, pop};
+  // The pop comes late, from the choice among ready fences, so the count and the room are worked out for both of
+  // its values and the pop selects between them.
+  wire [2:0] count_kept = count + {2'b0, push};
+  wire [2:0] count_popped = count_kept - 3'd1;
+  wire [2:0] count_next = pop ? count_popped : count_kept;
 
   // the command in the input register holds a place until it is queued or dropped
-  wire room_for_one = ~count_next[2];
-  wire room_for_two = ~count_next[2] & ~(count_next[1] & count_next[0]);
+  wire room_for_one_kept = ~count_kept[2];
+  wire room_for_two_kept = ~count_kept[2] & ~(count_kept[1] & count_kept[0]);
+  wire room_for_one_popped = ~count_popped[2];
+  wire room_for_two_popped = ~count_popped[2] & ~(count_popped[1] & count_popped[0]);
+  wire ready_kept = transfer ? room_for_two_kept : room_for_one_kept;
+  wire ready_popped = transfer ? room_for_two_popped : room_for_one_popped;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -33,7 +41,7 @@
     end
     else begin
       count <= count_next;
-      ready_reg <= transfer ? room_for_two : room_for_one;
+      ready_reg <= pop ? ready_popped : ready_kept;
       if (push)
         write_pointer <= write_pointer + 2'd1;
       if (pop)
