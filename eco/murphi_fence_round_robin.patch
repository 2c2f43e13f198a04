Revision B: fences ready in the same cycle complete in round-robin order over the streams and the absent-stream slot, and a ready fence is chosen within STREAMS + 1 cycles (interface specification, section "Fences and the completion port")

--- a/model/fence.m
+++ b/model/fence.m
@@ -66,6 +66,7 @@
   generator: generator_t;
   bank: array [bank_t] of bank_state_t;
   absent: boolean;
+  turn: source_t;
 
   -- environment and reference state, not in the design
   budget: array [stream_t] of 0..BUDGET;
@@ -193,6 +194,12 @@
   end;
 end;
 
+-- place in the order of the completion port, 0 for the source whose turn it is
+function position(src: source_t): source_t;
+begin
+  return (src + STREAMS + 1 - turn) % (STREAMS + 1);
+end;
+
 function in_flight(s: stream_t): count_t;
 var
   total: count_t;
@@ -295,6 +302,7 @@
     clear_ack(bank[b].ack);
   end;
   absent := false;
+  turn := 0;
   for src: source_t do
     owed[src] := 0;
     waited[src] := 0;
@@ -419,17 +427,17 @@
       outstanding[s] := count_before[s] + taken[s] - acked[s];
     end;
 
-    -- completion port, lowest stream first and the absent-stream slot last
+    -- completion port, in turn over the streams and the absent-stream slot
     found := false;
-    for src: source_t do
-      if !found & ready[src] then
-        winner := src;
+    for step := 0 to STREAMS do
+      if !found & ready[(turn + step) % (STREAMS + 1)] then
+        winner := (turn + step) % (STREAMS + 1);
         found := true;
       end;
     end;
     for src: source_t do
       if ready[src] & !(found & winner = src) then
-        assert found & winner < src "finished fence passed over at the completion port";
+        assert found & position(winner) < position(src) "finished fence passed over at the completion port";
         if waited[src] <= STREAMS then
           waited[src] := waited[src] + 1;
         end;
@@ -438,6 +446,7 @@
       end;
     end;
     if found then
+      turn := (winner + 1) % (STREAMS + 1);
       assert owed[winner] > 0 "completion of a fence that was never accepted";
       owed[winner] := owed[winner] - 1;
       if winner = STREAMS then
@@ -509,5 +518,11 @@
 invariant "some step can move while work is pending"
   work_pending() -> progress();
 
+invariant "a finished fence waits at most one turn of the other sources"
+  forall src: source_t do waited[src] <= STREAMS end;
+
+cover "a finished fence waits a whole turn"
+  exists src: source_t do waited[src] = STREAMS end;
+
 liveness "every fence completes"
   forall src: source_t do owed[src] = 0 end;
