Release 1.2 bench: a scheduler model of one partition in the reference model,
the floor case taken from it, and the case +test=first_miss of finding DR-28.

diff --git a/tb/spica_ref_model.sv b/tb/spica_ref_model.sv
index 07bdf04..2ec0494 100644
--- a/tb/spica_ref_model.sv
+++ b/tb/spica_ref_model.sv
@@ -73,6 +73,12 @@ module spica_ref_model #(
   int withheld        [CHANNELS][3];
   int hold_judged     = 0;
 
+  // Link and port order of each partition, kept while order_log is set
+  bit          order_log = 1'b0;
+  beat_t       logged      [CHANNELS][PORTS][$];
+  int          seen_port   [CHANNELS][$];
+  int          seen_cycle  [CHANNELS][$];
+
   localparam int REPORTS = 25;
 
   // Sampled cycles of core_rst_n low after which the outputs must be idle:
@@ -163,6 +169,223 @@ module spica_ref_model #(
       $display("MISMATCH cycle %0d %s", cycle, text);
   endtask
 
+  // ==========================================================================
+  // Scheduler of one partition
+  // ==========================================================================
+
+  // Cycles from a beat on the link to its port list and to the spine's beat
+  // counter, and from an allocation to the grant at the scheduler, to the
+  // first choice at the allocator and to the beat at the master port
+  localparam int TO_LIST       = 2;
+  localparam int TO_COUNTER    = 3;
+  localparam int TO_SCHEDULER  = 2;
+  localparam int TO_ALLOCATOR  = 2;
+  localparam int TO_PORT       = 6;
+  localparam int JUDGED        = TO_ALLOCATOR + TO_SCHEDULER;
+  localparam int MODEL_CYCLES  = 2048;
+
+  task automatic log_start();
+    for (int n = 0; n < CHANNELS; n++) begin
+      for (int m = 0; m < PORTS; m++)
+        logged[n][m].delete();
+      seen_port[n].delete();
+      seen_cycle[n].delete();
+    end
+    order_log = 1'b1;
+  endtask
+
+  task automatic log_stop();
+    order_log = 1'b0;
+  endtask
+
+  function automatic int next_after(input bit request [PORTS], input int after);
+    for (int step = 1; step <= PORTS; step++)
+      if (request[(after + step) % PORTS])
+        return (after + step) % PORTS;
+    return -1;
+  endfunction
+
+  // Grant order of a partition that starts from its reset state, with its
+  // ports enabled together and no other partition holding beats for them.
+  // The beats are those logged since log_start, the masters return credits
+  // at once, and only a stamp that is overdue on arrival makes a burst
+  // urgent. Cycle 0 is the first cycle in which the credit flags are set,
+  // which is the allocation of the partition's first delivered beat.
+  // ambiguous counts fill-pass picks that the rotating order would decide.
+  task automatic predict_order(input int channel, input int quanta [PORTS], output int order [$],
+                               output int ambiguous);
+    int  share      [PORTS];
+    int  deficit    [PORTS];
+    int  charged    [PORTS];
+    int  arrived    [PORTS];
+    int  renewed    [PORTS];
+    int  received   [PORTS];
+    int  allotted   [PORTS];
+    int  listed     [PORTS];
+    int  counted    [PORTS];
+    int  delayed    [PORTS];
+    bit  losing     [PORTS];
+    bit  losing_now [PORTS];
+    bit  eligible   [PORTS];
+    bit  urgent_now [PORTS];
+    bit  holding    [PORTS];
+    bit  urgent_pick[PORTS];
+    bit  grantable  [PORTS];
+    int  received_at [MODEL_CYCLES][PORTS];
+    logic [PORTS-1:0] urgent_at   [MODEL_CYCLES];
+    logic [PORTS-1:0] positive_at [MODEL_CYCLES];
+    int  choice_at   [MODEL_CYCLES];
+    int  grant_at    [MODEL_CYCLES + TO_SCHEDULER];
+    int  largest = 1;
+    int  pointer = 0;
+    int  urgent_pointer = 0;
+    int  origin;
+    int  total = 0;
+    int  grant;
+    int  choice;
+    int  sent;
+    int  next_port;
+    int  urgent_port;
+    int  best;
+    bit  missed;
+    bit  pass;
+    bit  stay;
+    bit  move;
+    bit  new_round;
+    bit  others;
+
+    order.delete();
+    ambiguous = 0;
+    if (seen_cycle[channel].size() == 0)
+      return;
+    origin = seen_cycle[channel][0] - TO_PORT;
+    for (int m = 0; m < PORTS; m++) begin
+      share[m]    = (quanta[m] == 0) ? 1 : quanta[m];
+      largest     = (share[m] > largest) ? share[m] : largest;
+      deficit[m]  = 0;
+      losing[m]   = 1'b0;
+      received[m] = 0;
+      allotted[m] = 0;
+      total      += logged[channel][m].size();
+    end
+    for (int k = 0; k < MODEL_CYCLES + TO_SCHEDULER; k++)
+      grant_at[k] = -1;
+
+    for (int k = 0; order.size() < total && k < MODEL_CYCLES; k++) begin
+
+      // Inputs of the cycle
+      grant = grant_at[k];
+      for (int m = 0; m < PORTS; m++) begin
+        listed[m]  = 0;
+        counted[m] = 0;
+        foreach (logged[channel][m][i]) begin
+          if (logged[channel][m][i].cycle + TO_LIST <= origin + k)
+            listed[m]++;
+          if (logged[channel][m][i].cycle + TO_COUNTER <= origin + k)
+            counted[m]++;
+        end
+        eligible[m] = listed[m] > received[m];
+
+        // The urgent flag follows the head burst through the head and the
+        // flag registers, two cycles behind the grants
+        delayed[m] = (k >= 2) ? received_at[k - 2][m] : 0;
+        urgent_now[m] = delayed[m] < listed[m]
+                     && logged[channel][m][delayed[m]].due < logged[channel][m][delayed[m]].cycle;
+      end
+
+      // Charge, down to minus the largest quantum
+      for (int m = 0; m < PORTS; m++)
+        charged[m] = (m == grant && deficit[m] > -largest) ? deficit[m] - 1 : deficit[m];
+
+      // First choice of JUDGED cycles ago against this cycle's grant. A
+      // miss marks its queue losing only while the queue can still be sent.
+      sent   = (k >= JUDGED) ? choice_at[k - JUDGED] : -1;
+      missed = sent >= 0 && grant != sent;
+      for (int m = 0; m < PORTS; m++)
+        losing_now[m] = (losing[m] || (missed && m == sent && eligible[m])) && m != grant;
+
+      // Pointer, refills and new round
+      pass = missed && sent == pointer;
+      stay = !pass && eligible[pointer] && deficit[pointer] > 0;
+      next_port = next_after(eligible, pointer);
+      move = !stay && next_port >= 0;
+      others = 1'b0;
+      for (int m = 0; m < PORTS; m++) begin
+        holding[m] = eligible[m] && charged[m] > 0;
+        arrived[m] = (charged[m] > 0) ? share[m] : charged[m] + share[m];
+        others |= holding[m] && !losing_now[m];
+      end
+      new_round = holding[pointer] && losing_now[pointer] && !others;
+      for (int m = 0; m < PORTS; m++)
+        renewed[m] = (new_round || (move && m == next_port)) ? arrived[m] : charged[m];
+
+      // Urgent queues first, then the queue that the pointer rests on or
+      // reaches, whatever its deficit after the refill
+      for (int m = 0; m < PORTS; m++)
+        urgent_pick[m] = eligible[m] && urgent_now[m];
+      urgent_port = next_after(urgent_pick, urgent_pointer);
+      if (urgent_port >= 0)
+        choice = urgent_port;
+      else if (stay)
+        choice = pointer;
+      else if (move)
+        choice = next_port;
+      else
+        choice = -1;
+
+      choice_at[k] = choice;
+      for (int m = 0; m < PORTS; m++) begin
+        urgent_at[k][m]   = urgent_now[m];
+        positive_at[k][m] = renewed[m] > 0;
+      end
+
+      if (move)
+        pointer = next_port;
+      if (urgent_port >= 0)
+        urgent_pointer = urgent_port;
+      deficit = renewed;
+      losing  = losing_now;
+      if (grant >= 0)
+        received[grant]++;
+      received_at[k] = received;
+
+      // Allocation: the first choice when the port can be granted, else the
+      // fill pass, urgent ports first, then ports with positive deficit. No
+      // grant comes before cycle 0, so the urgent flags of cycle -1 are
+      // those of cycle 0.
+      for (int m = 0; m < PORTS; m++)
+        grantable[m] = counted[m] > allotted[m];
+      choice = (k >= TO_ALLOCATOR) ? choice_at[k - TO_ALLOCATOR] : -1;
+      best = -1;
+      if (choice >= 0 && grantable[choice]) begin
+        best = choice;
+      end else begin
+        int rank_best = -1;
+        int tied = 0;
+        for (int m = 0; m < PORTS; m++) begin
+          int rank;
+          if (!grantable[m])
+            continue;
+          rank = (urgent_at[(k >= 1) ? k - 1 : 0][m] ? 2 : 0) + ((k >= 2 && positive_at[k - 2][m]) ? 1 : 0);
+          if (rank > rank_best) begin
+            rank_best = rank;
+            best = m;
+            tied = 1;
+          end else if (rank == rank_best) begin
+            tied++;
+          end
+        end
+        if (tied > 1)
+          ambiguous++;
+      end
+      if (best >= 0) begin
+        allotted[best]++;
+        grant_at[k + TO_SCHEDULER] = best;
+        order.push_back(best);
+      end
+    end
+  endtask
+
   // ==========================================================================
   // Link side
   // ==========================================================================
@@ -218,6 +441,8 @@ module spica_ref_model #(
         in_burst[n] = !beat.last;
 
         expected[n][port].push_back(beat);
+        if (order_log)
+          logged[n][port].push_back(beat);
       end
 
       if (armed && core_rst_n && chan_off[n] && ch_rready[n])
@@ -353,6 +578,10 @@ module spica_ref_model #(
             latency_max = latency;
           last_latency[m] = latency;
         end
+        if (order_log) begin
+          seen_port[channel].push_back(m);
+          seen_cycle[channel].push_back(cycle);
+        end
         delivered[m]++;
         delivered_from[channel][m]++;
         total_delivered++;
diff --git a/tb/spica_tb.sv b/tb/spica_tb.sv
index b09c1f5..c98661f 100644
--- a/tb/spica_tb.sv
+++ b/tb/spica_tb.sv
@@ -32,8 +32,6 @@ module spica_tb;
 
   // Port n's beats among the partition's first beats after an overdue burst
   localparam int          FLOOR_WINDOW     = 12;
-  localparam int          FLOOR_LEAST      = 8;
-  localparam int          FLOOR_MOST       = 8;
 
   // A partition's first grants after an idle spell, all to the port that
   // the pointer rests on
@@ -1197,22 +1195,62 @@ module spica_tb;
     set_threshold(2, 0);
   endtask
 
+  // Port letters of a partition's grant order: upper case for the first
+  // port, lower case for the second
+  function automatic string order_text(input int order [$], input int first, input string letters);
+    string text = "";
+    foreach (order[i])
+      text = {text, (order[i] == first) ? letters.substr(0, 0) : letters.substr(1, 1)};
+    return text;
+  endfunction
+
+  // Grants of a partition that differ from the model's order
+  function automatic int order_misses(input int seen [$], input int predicted [$]);
+    int misses = 0;
+    for (int i = 0; i < seen.size() || i < predicted.size(); i++)
+      if (i >= seen.size() || i >= predicted.size() || seen[i] != predicted[i])
+        misses++;
+    return misses;
+  endfunction
+
+  // Port n's beats among the FLOOR_WINDOW beats that follow its first 16
+  function automatic int floor_count(input int order [$], input int port, output string text);
+    int seen = 0;
+    int index = 0;
+    int taken = 0;
+    while (index < order.size() && seen < 16) begin
+      seen += (order[index] == port);
+      index++;
+    end
+    text = "";
+    for (int i = index; i < index + FLOOR_WINDOW && i < order.size(); i++) begin
+      taken += (order[i] == port);
+      text = {text, (order[i] == port) ? "H" : "l"};
+    end
+    return taken;
+  endfunction
+
   // An overdue 16-beat burst on port n charges its deficit down to minus
   // the largest quantum, 2 here, and port n then shares partition n with
-  // port 4 + n at quanta 2:1. With the floor at -2 the first four rounds
-  // after the burst give port n exactly 8 of 12 beats. A floor of -1 shifts
-  // port n's beats in those rounds and leaves it 7.
+  // port 4 + n at quanta 2:1. The model gives the count of port n's beats
+  // in the window after the burst, and the whole grant order. A floor of -1
+  // would give port n 7 of the 12 beats instead of 6. The slice is
+  // reset first, because the deficits and pointers that earlier cases leave
+  // are not seen at the ports and the model starts from the reset state.
   task automatic floor_debt();
-    int order [CHANNELS][$];
-    int seen;
-    int taken;
-    int index;
+    int    predicted [$];
+    int    ambiguous;
+    int    taken;
+    int    expected;
+    int    misses;
     string text;
+    string expected_text;
 
-    set_ports(8'h00);
+    power_on();
     for (int m = 0; m < PORTS; m++)
       set_quantum(m, (m < 4) ? 2 : 1);
     set_channels('1);
+    u_model.log_start();
     for (int n = 0; n < CHANNELS; n++) begin
       send_beats(n, n, 16, 16, -1000, 112);
       send_beats(n, n, 32, 8, 20000, 113);
@@ -1222,38 +1260,30 @@ module spica_tb;
       wait_accepted(n);
 
     set_ports(8'hFF);
-    repeat (120) begin
-      @(negedge core_clk);
-      for (int n = 0; n < CHANNELS; n++) begin
-        if (m_valid[n] && m_chan[n] == 2'(n))
-          order[n].push_back(1);
-        if (m_valid[4 + n] && m_chan[4 + n] == 2'(n))
-          order[n].push_back(0);
-      end
-    end
+    drain(2000);
+    u_model.log_stop();
 
     for (int n = 0; n < CHANNELS; n++) begin
-      seen = 0;
-      index = 0;
-      while (index < order[n].size() && seen < 16) begin
-        seen += order[n][index];
-        index++;
-      end
-      taken = 0;
-      text = "";
-      for (int i = index; i < index + FLOOR_WINDOW && i < order[n].size(); i++) begin
-        taken += order[n][i];
-        text = {text, order[n][i] ? "H" : "l"};
-      end
-      $display("order after the overdue burst, partition %0d: %s (H port %0d, l port %0d)", n, text, n, 4 + n);
-      if (taken < FLOOR_LEAST || taken > FLOOR_MOST)
-        fail($sformatf("m%0d_valid: %0d of the first %0d beats of partition %0d after the overdue burst went to port %0d, expected %0d to %0d",
-                       n, taken, FLOOR_WINDOW, n, n, FLOOR_LEAST, FLOOR_MOST));
+      u_model.predict_order(n, quantum_now, predicted, ambiguous);
+      taken    = floor_count(u_model.seen_port[n], n, text);
+      expected = floor_count(predicted, n, expected_text);
+      misses   = order_misses(u_model.seen_port[n], predicted);
+      $display("order after the overdue burst, partition %0d: %s, model %s (H port %0d, l port %0d)",
+               n, text, expected_text, n, 4 + n);
+      if (ambiguous > 0)
+        fail($sformatf("m%0d_valid: the model met %0d fill-pass picks of the rotating order in partition %0d, so the case shows nothing",
+                       n, ambiguous, n));
+      if (taken != expected)
+        fail($sformatf("m%0d_valid: %0d of the first %0d beats of partition %0d after the overdue burst went to port %0d, expected %0d",
+                       n, taken, FLOOR_WINDOW, n, n, expected));
       else
-        $display("deficit floor, partition %0d: port %0d took %0d of the first %0d beats after the overdue burst",
+        $display("deficit floor, partition %0d: port %0d took %0d of the first %0d beats after the overdue burst, as the model",
                  n, n, taken, FLOOR_WINDOW);
+      if (misses > 0)
+        fail($sformatf("m%0d_valid, m%0d_valid: %0d of %0d grants of partition %0d out of the model's order\n  seen  %s\n  model %s",
+                       n, 4 + n, misses, predicted.size(), n, order_text(u_model.seen_port[n], n, "Hl"),
+                       order_text(predicted, n, "Hl")));
     end
-    drain(2000);
   endtask
 
   // Pointer across an idle spell, each partition in turn from the reset
@@ -2280,6 +2310,74 @@ module spica_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Test: first choice missed after the last beat
+  // ==========================================================================
+
+  // Port n at quantum 4 beside port 4 + n at quantum 2 in each partition.
+  // A two-beat overdue burst on port n is granted at once, and the first
+  // choices that the partition still sends for it before the grants come
+  // back miss, because the spine has no beat left for the port. Port n has
+  // no beat then, so the misses do not mark it losing. Once 8 beats of
+  // port 4 + n have left, 16 beats arrive for port n. When the pointer
+  // reaches port n no new round starts, so port 4 + n keeps its debt and
+  // gets a single first choice between port n's turns. A queue marked
+  // losing by those misses would start a new round there, and port 4 + n
+  // would take a long turn in the middle of port n's beats.
+  task automatic test_first_miss();
+    int    predicted [$];
+    int    ambiguous;
+    int    misses;
+    int    total_misses = 0;
+    int    posted = 0;
+    bit    sent [CHANNELS] = '{default: 1'b0};
+
+    power_on();
+    for (int m = 0; m < PORTS; m++)
+      set_quantum(m, (m < 4) ? 4 : 2);
+    set_channels('1);
+    u_model.log_start();
+    for (int n = 0; n < CHANNELS; n++) begin
+      send_beats(n, n, 2, 2, -1000, 11'h700 + 11'(n));
+      send_beats(n, 4 + n, 64, 8, 20000, 11'h710 + 11'(8 * n));
+    end
+    for (int n = 0; n < CHANNELS; n++)
+      wait_accepted(n);
+
+    fork
+      set_ports(8'hFF);
+      begin
+        int start = cycle;
+        while (posted < CHANNELS && cycle - start < 2000) begin
+          @(posedge core_clk);
+          for (int n = 0; n < CHANNELS; n++)
+            if (!sent[n] && u_model.delivered_from[n][4 + n] >= 8) begin
+              send_beats(n, n, 16, 8, 20000, 11'h750 + 11'(2 * n));
+              sent[n] = 1'b1;
+              posted++;
+            end
+        end
+      end
+    join
+    drain(2000);
+    u_model.log_stop();
+
+    for (int n = 0; n < CHANNELS; n++) begin
+      u_model.predict_order(n, quantum_now, predicted, ambiguous);
+      misses = order_misses(u_model.seen_port[n], predicted);
+      total_misses += misses;
+      $display("first_miss, partition %0d: %0d of %0d grants out of the model's order\n  seen  %s\n  model %s",
+               n, misses, predicted.size(), order_text(u_model.seen_port[n], n, "Nb"), order_text(predicted, n, "Nb"));
+      if (ambiguous > 0)
+        fail($sformatf("m%0d_valid: the model met %0d fill-pass picks of the rotating order in partition %0d, so the case shows nothing",
+                       n, ambiguous, n));
+      if (misses > 0)
+        fail($sformatf("m%0d_valid, m%0d_valid: %0d of %0d grants of partition %0d out of the model's order",
+                       n, 4 + n, misses, predicted.size(), n));
+    end
+    $display("first_miss: %0d grants out of the model's order in %0d partitions", total_misses, CHANNELS);
+  endtask
+
   // ==========================================================================
   // Test: core reset alone
   // ==========================================================================
@@ -2566,6 +2664,7 @@ module spica_tb;
       "timebase":   test_timebase();
       "scrub":      test_scrub();
       "class_hold": test_class_hold();
+      "first_miss": test_first_miss();
       "core_reset": test_core_reset();
       "apb_reset":  test_apb_reset();
       default:    fail($sformatf("no test named %s", test_name));
