Release 1.3, finding DR-29: a first choice that the spine does not grant
keeps its turn unless its queue is already marked losing. A queue that
loses a second first choice in a row passes the pointer on, as in 1.2.

--- a/rtl/chan_sched.sv
+++ b/rtl/chan_sched.sv
@@ -99,10 +99,13 @@
                                                    : charged[p] + deficit_t'({1'b0, share[p]});
   end
 
-  // A first choice that the spine did not grant passes the pointer on
+  // A first choice that the spine did not grant keeps its turn, so that
+  // partitions that meet on one port take it in turn. A second miss in a
+  // row, which another partition's urgent stream or hold gives, passes the
+  // pointer on.
   assign missed = sent_valid[HISTORY-1]
                && !(grant_valid && grant_port == sent_port[HISTORY-1]);
-  assign pass   = missed && sent_port[HISTORY-1] == pointer;
+  assign pass   = missed && sent_port[HISTORY-1] == pointer && losing[pointer];
   assign stay   = !pass && eligible[pointer] && deficit[pointer] > deficit_t'(0);
 
   // Queues whose last first choice the spine did not grant. A miss marks
