Release 1.2 bench: a scheduler model of one partition in the reference model,
the floor case taken from it, and inside +test=qos the cases of finding DR-28
(first_miss) and of the plain mix of bursts of 1 to 16 beats; +test=shared_ports
is the listed miss of finding DR-29 and is not among the sign-off runs.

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
index b09c1f5..a3ddfb3 100644
--- a/tb/spica_tb.sv
+++ b/tb/spica_tb.sv
@@ -30,10 +30,11 @@ module spica_tb;
   localparam real         SHARE_TOLERANCE  = 0.05;
   localparam real         LOSING_TOLERANCE = 0.08;
 
+  // Window of the plain mix and shared port cases, in cycles
+  localparam int          MIX_WINDOW       = 4000;
+
   // Port n's beats among the partition's first beats after an overdue burst
   localparam int          FLOOR_WINDOW     = 12;
-  localparam int          FLOOR_LEAST      = 8;
-  localparam int          FLOOR_MOST       = 8;
 
   // A partition's first grants after an idle spell, all to the port that
   // the pointer rests on
@@ -1018,6 +1019,26 @@ module spica_tb;
                   real'((quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]]) / real'(weights), tolerance);
   endtask
 
+  // Largest distance of a port's share from its quantum over the sum of
+  // the given ports' quanta, a quantum of 0 counting as 1
+  function automatic real share_error(input int channel, input int ports [$], input int counts [CHANNELS][PORTS]);
+    int  total = 0;
+    int  weights = 0;
+    real worst = 0.0;
+    foreach (ports[i]) begin
+      total   += counts[channel][ports[i]];
+      weights += (quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]];
+    end
+    foreach (ports[i]) begin
+      real share    = (total > 0) ? real'(counts[channel][ports[i]]) / real'(total) : 0.0;
+      real expected = real'((quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]]) / real'(weights);
+      real error    = (share > expected) ? share - expected : expected - share;
+      if (error > worst)
+        worst = error;
+    end
+    return worst;
+  endfunction
+
   // Every partition backlogged on a port pair of its own
   task automatic pair_weights(input int even_quantum, input int odd_quantum, input int shift);
     int counts [CHANNELS][PORTS];
@@ -1197,22 +1218,62 @@ module spica_tb;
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
@@ -1222,38 +1283,30 @@ module spica_tb;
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
@@ -1504,6 +1557,11 @@ module spica_tb;
       stop_traffic();
       drain(2000);
     end
+
+    // Grant order after misses on a drained queue, and the plain mix, each
+    // from a core reset
+    test_first_miss();
+    test_plain_mix();
   endtask
 
   // ==========================================================================
@@ -2280,6 +2338,218 @@ module spica_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Test: weighted shares of the plain mix
+  // ==========================================================================
+
+  // Cycles in the window at which a port of the set had no beat left in
+  // its partition, counted per partition and port
+  task automatic dry_cycles(input logic [CHANNELS-1:0] channels, input logic [PORTS-1:0] ports,
+                            input int cycles, output int dry [CHANNELS][PORTS]);
+    for (int n = 0; n < CHANNELS; n++)
+      for (int m = 0; m < PORTS; m++)
+        dry[n][m] = 0;
+    repeat (cycles) begin
+      @(negedge core_clk);
+      for (int n = 0; n < CHANNELS; n++)
+        for (int m = 0; m < PORTS; m++)
+          if (channels[n] && ports[m] && u_model.pending(n, m) == 0)
+            dry[n][m]++;
+    end
+  endtask
+
+  // Two partitions at a time, each backlogged on four ports of its own at
+  // quanta 2:4:8:0 with bursts of 1 to 16 beats, so that every backlogged
+  // port can be granted. Each partition runs on both port sets.
+  task automatic test_plain_mix();
+    int  counts [CHANNELS][PORTS];
+    int  dry [CHANNELS][PORTS];
+    int  sets [2][$] = '{'{0, 2, 4, 5}, '{6, 1, 3, 7}};
+    real error;
+    real worst = 0.0;
+
+    power_on();
+    set_quantum(0, 2);
+    set_quantum(2, 4);
+    set_quantum(4, 8);
+    set_quantum(5, 0);
+    set_quantum(6, 2);
+    set_quantum(1, 4);
+    set_quantum(3, 8);
+    set_quantum(7, 0);
+    set_channels('1);
+    for (int round = 0; round < CHANNELS; round++) begin
+      set_ports(8'h00);
+      start_traffic(4'h1 << round, 8'h35, MIX_WINDOW + 600, 1, 16);
+      start_traffic(4'h1 << (round ^ 1), 8'hCA, MIX_WINDOW + 600, 1, 16);
+      wait_cycles(300);
+      set_ports(8'hFF);
+      wait_cycles(200);
+      fork
+        window_counts(MIX_WINDOW, counts);
+        dry_cycles(4'h1 << round | 4'h1 << (round ^ 1), 8'hFF, MIX_WINDOW, dry);
+      join
+      for (int side = 0; side < 2; side++) begin
+        int n = (side == 0) ? round : round ^ 1;
+        check_weights("plain mix, quanta 2:4:8:0", n, sets[side], counts, SHARE_TOLERANCE);
+        foreach (sets[side][i])
+          if (dry[n][sets[side][i]] > MIX_WINDOW / 100)
+            fail($sformatf("m%0d_valid: port %0d of partition %0d had no beat stored for %0d of %0d cycles, so it was not backlogged",
+                           sets[side][i], sets[side][i], n, dry[n][sets[side][i]], MIX_WINDOW));
+        error = share_error(n, sets[side], counts);
+        if (error > worst)
+          worst = error;
+      end
+      stop_traffic();
+      drain(3000);
+    end
+    $display("plain mix: largest share error %0.3f, tolerance %0.3f", worst, SHARE_TOLERANCE);
+    $display("FIGURE plain_mix_share_error %0.3f", worst);
+  endtask
+
+  // ==========================================================================
+  // Test: weighted shares on ports shared by two partitions
+  // ==========================================================================
+
+  // Partitions 0 and 1 both backlogged on ports 0, 2, 4 and 5 at quanta
+  // 2:4:8:0, with bursts of 1 to 16 beats and prompt masters. Each port is
+  // grantable to both, so the plain tolerance applies to each partition's
+  // shares. Port 4 cannot carry 8/15 of both partitions' grants at one
+  // grant per partition per cycle, but 0.5 each keeps every share within
+  // 0.034 of its nominal value. The port 4 figures show how the port is
+  // shared: its busy fraction, and its runs of beats from one partition.
+  task automatic test_shared_ports();
+    int  counts [CHANNELS][PORTS];
+    int  dry [CHANNELS][PORTS];
+    int  ports [$] = '{0, 2, 4, 5};
+    int  busy = 0;
+    int  runs [CHANNELS] = '{default: 0};
+    int  run_beats [CHANNELS] = '{default: 0};
+    int  owner = -1;
+    real error;
+    real worst = 0.0;
+
+    power_on();
+    set_quantum(0, 2);
+    set_quantum(2, 4);
+    set_quantum(4, 8);
+    set_quantum(5, 0);
+    set_channels('1);
+    set_ports(8'h00);
+    start_traffic(4'h3, 8'h35, MIX_WINDOW + 600, 1, 16);
+    wait_cycles(300);
+    set_ports(8'hFF);
+    wait_cycles(200);
+    fork
+      window_counts(MIX_WINDOW, counts);
+      dry_cycles(4'h3, 8'h35, MIX_WINDOW, dry);
+      repeat (MIX_WINDOW) begin
+        @(negedge core_clk);
+        if (m_valid[4]) begin
+          int n = int'(m_chan[4]);
+          busy++;
+          run_beats[n]++;
+          if (n != owner)
+            runs[n]++;
+          owner = n;
+        end else begin
+          owner = -1;
+        end
+      end
+    join
+
+    for (int n = 0; n < 2; n++) begin
+      check_weights("shared ports, quanta 2:4:8:0", n, ports, counts, SHARE_TOLERANCE);
+      foreach (ports[i]) begin
+        int total = counts[n][0] + counts[n][2] + counts[n][4] + counts[n][5];
+        $display("FIGURE shared_ports_share_p%0d_m%0d %0.3f", n, ports[i],
+                 (total > 0) ? real'(counts[n][ports[i]]) / real'(total) : 0.0);
+        if (dry[n][ports[i]] > MIX_WINDOW / 100)
+          fail($sformatf("m%0d_valid: port %0d of partition %0d had no beat stored for %0d of %0d cycles, so it was not backlogged",
+                         ports[i], ports[i], n, dry[n][ports[i]], MIX_WINDOW));
+      end
+      error = share_error(n, ports, counts);
+      if (error > worst)
+        worst = error;
+      $display("shared ports, port 4: partition %0d sent %0d beats in %0d runs of %0.1f beats on average",
+               n, run_beats[n], runs[n], (runs[n] > 0) ? real'(run_beats[n]) / real'(runs[n]) : 0.0);
+    end
+    $display("shared ports: largest share error %0.3f, tolerance %0.3f; port 4 busy %0.3f of %0d cycles",
+             worst, SHARE_TOLERANCE, real'(busy) / real'(MIX_WINDOW), MIX_WINDOW);
+    $display("FIGURE shared_ports_share_error %0.3f", worst);
+    $display("FIGURE shared_ports_port4_busy %0.3f", real'(busy) / real'(MIX_WINDOW));
+    stop_traffic();
+    drain(3000);
+  endtask
+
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
@@ -2566,6 +2836,9 @@ module spica_tb;
       "timebase":   test_timebase();
       "scrub":      test_scrub();
       "class_hold": test_class_hold();
+      "first_miss": test_first_miss();
+      "plain_mix":  test_plain_mix();
+      "shared_ports": test_shared_ports();
       "core_reset": test_core_reset();
       "apb_reset":  test_apb_reset();
       default:    fail($sformatf("no test named %s", test_name));
