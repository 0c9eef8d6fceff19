Release 1.2, finding DR-28: a missed first choice marks its queue losing
only while the queue can still be sent in the cycle the miss is judged.

diff --git a/rtl/chan_sched.sv b/rtl/chan_sched.sv
index 6b112f5..d44caa9 100644
--- a/rtl/chan_sched.sv
+++ b/rtl/chan_sched.sv
@@ -105,13 +105,16 @@ module chan_sched
   assign pass   = missed && sent_port[HISTORY-1] == pointer;
   assign stay   = !pass && eligible[pointer] && deficit[pointer] > deficit_t'(0);
 
-  // Queues whose last first choice the spine did not grant
+  // Queues whose last first choice the spine did not grant. A miss marks
+  // its queue losing only while the queue can still be sent, holding a beat
+  // and its credit flag, in the cycle the miss is judged: a queue whose last
+  // beat was granted meanwhile did not lose its port to another partition.
   always_comb begin
     missed_hot = '0;
     missed_hot[sent_port[HISTORY-1]] = missed;
   end
 
-  assign losing_now = (losing | missed_hot) & ~grant_hot;
+  assign losing_now = (losing | (missed_hot & eligible)) & ~grant_hot;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
