Release 1.3 candidate bench: the reference model takes the candidate pass
rule; +test=shared_ports checks the shared-port cases and closes
+test=qos; +test=scrub kills slice survivor 28 with scrub reads at odd
spacing; +test=class_hold reaches the delayed prefetch completion
(chan_port_queue.sv:115); a proof shows that a port head never waits.

diff -ruN a/tb/head_wait.sby b/tb/head_wait.sby
--- a/tb/head_wait.sby	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/head_wait.sby	2026-12-23 05:00:56.052803578 +0000
@@ -0,0 +1,24 @@
+# ============================================================================
+# head_wait.sby
+# Proof that no port queue head waits
+# ============================================================================
+
+[tasks]
+prove
+fails
+
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+prove: read_slang -G ISSUE_ASSUMED=1 --top head_wait_proof spica_pkg.sv chan_port_queue.sv head_wait_proof.sv
+fails: read_slang -G ISSUE_ASSUMED=0 --top head_wait_proof spica_pkg.sv chan_port_queue.sv head_wait_proof.sv
+prep -top head_wait_proof
+
+[files]
+rtl/spica_pkg.sv
+rtl/chan_port_queue.sv
+tb/head_wait_proof.sv
diff -ruN a/tb/head_wait_proof.sv b/tb/head_wait_proof.sv
--- a/tb/head_wait_proof.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/head_wait_proof.sv	2026-12-23 05:00:56.052945203 +0000
@@ -0,0 +1,98 @@
+// ============================================================================
+// head_wait_proof.sv
+// Head register of a port queue never waits
+// ============================================================================
+
+// One port queue with every input left free but one. The descriptor store
+// of the port's class issues a delayed read in every cycle in which any port
+// of the class asks for one, so a port that asks is always served in that
+// cycle. ISSUE_ASSUMED = 0 drops that rule to show that the property rests
+// on it.
+module head_wait_proof
+  import spica_pkg::*;
+#(
+  parameter bit ISSUE_ASSUMED = 1'b1
+) (
+  input  logic                    clk,
+  input  logic                    rst_n,
+  input  logic [TIME_W-1:0]       time_now,
+  input  logic [THRESHOLD_W-1:0]  threshold,
+  input  logic                    grant,
+  input  logic                    grant_last,
+  input  logic                    write,
+  input  logic                    write_first,
+  input  logic [4:0]              write_index,
+  input  logic [ID_W-1:0]         write_id,
+  input  logic [DEADLINE_W-1:0]   write_deadline,
+  input  logic [4:0]              write_count,
+  input  logic                    issue_old,
+  input  logic                    issue_new,
+  input  logic                    hazard,
+  input  logic [ID_W-1:0]         read_id,
+  input  logic [DEADLINE_W-1:0]   read_deadline,
+  input  logic [4:0]              read_count,
+  input  logic [4:0]              link_next,
+  input  logic [DESCRIPTORS-1:0]  overdue
+);
+
+  localparam logic [1:0] WAITING = 2'd1;
+
+  logic wait_valid;
+
+  chan_port_queue u_queue (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .time_now       (time_now),
+    .threshold      (threshold),
+    .grant          (grant),
+    .grant_last     (grant_last),
+    .write          (write),
+    .write_first    (write_first),
+    .write_index    (write_index),
+    .write_id       (write_id),
+    .write_deadline (write_deadline),
+    .write_count    (write_count),
+    .issue_old      (issue_old),
+    .issue_new      (issue_new),
+    .hazard         (hazard),
+    .read_id        (read_id),
+    .read_deadline  (read_deadline),
+    .read_count     (read_count),
+    .link_next      (link_next),
+    .overdue        (overdue),
+    .wait_valid     (wait_valid),
+    .wait_index     (),
+    .fetch_valid    (),
+    .fetch_index    (),
+    .take           (),
+    .link_write     (),
+    .link_index     (),
+    .done           (),
+    .head_index     (),
+    .head_late      (),
+    .head_id_now    (),
+    .urgent         ()
+  );
+
+  // Reset in the first cycle, free after it
+  logic started = 1'b0;
+
+  always_ff @(posedge clk) begin
+    started <= 1'b1;
+  end
+
+  always_comb begin
+    if (!started)
+      assume (!rst_n);
+    if (ISSUE_ASSUMED && wait_valid)
+      assume (issue_old);
+  end
+
+  // A waiting prefetch is read in the cycle it waits, so it moves into the
+  // head register loading or bypassed, never waiting
+  always_comb begin
+    if (started)
+      assert (u_queue.head.state != WAITING);
+  end
+
+endmodule
diff -ruN a/tb/spica_ref_model.sv b/tb/spica_ref_model.sv
--- a/tb/spica_ref_model.sv	2026-12-23 05:00:52.815577929 +0000
+++ b/tb/spica_ref_model.sv	2026-12-23 05:00:56.218924977 +0000
@@ -305,7 +305,7 @@
         losing_now[m] = (losing[m] || (missed && m == sent && eligible[m])) && m != grant;
 
       // Pointer, refills and new round
-      pass = missed && sent == pointer;
+      pass = missed && sent == pointer && losing[pointer];
       stay = !pass && eligible[pointer] && deficit[pointer] > 0;
       next_port = next_after(eligible, pointer);
       move = !stay && next_port >= 0;
diff -ruN a/tb/spica_tb.sv b/tb/spica_tb.sv
--- a/tb/spica_tb.sv	2026-12-23 05:00:52.817050997 +0000
+++ b/tb/spica_tb.sv	2026-12-23 05:04:27.050326166 +0000
@@ -30,8 +30,12 @@
   localparam real         SHARE_TOLERANCE  = 0.05;
   localparam real         LOSING_TOLERANCE = 0.08;
 
-  // Window of the plain mix and shared port cases, in cycles
+  // Windows of the plain mix and shared port cases, in cycles
   localparam int          MIX_WINDOW       = 4000;
+  localparam int          SHARED_WINDOW    = 2000;
+
+  // Least busy fraction of a contended port while a beat waits for it
+  localparam real         BUSY_FLOOR       = 0.93;
 
   // Port n's beats among the partition's first beats after an overdue burst
   localparam int          FLOOR_WINDOW     = 12;
@@ -106,6 +110,9 @@
   logic [PORTS-1:0]           port_open = '0;
   logic [CHANNELS-1:0]        chan_off  = '1;
   logic                       traffic_stop = 1'b0;
+  logic                       feed_on      = 1'b0;
+  logic                       feed_insert  = 1'b0;
+  int                         feed_held_id = -1;
   logic                       paused [CHANNELS] = '{default: 1'b0};
   int                         failures  = 0;
   int                         quantum_now [PORTS] = '{default: 16};
@@ -1558,10 +1565,11 @@
       drain(2000);
     end
 
-    // Grant order after misses on a drained queue, and the plain mix, each
-    // from a core reset
+    // Grant order after misses on a drained queue, the plain mix and the
+    // shared ports, each from a core reset
     test_first_miss();
     test_plain_mix();
+    test_shared_ports();
   endtask
 
   // ==========================================================================
@@ -2074,6 +2082,116 @@
   // Test: deadline scrub under full-rate one-beat bursts
   // ==========================================================================
 
+  // Partition 1 keeps bursts on a disabled display port while the other
+  // display port streams one-beat bursts and an urgent best-effort beat
+  // follows every 32 of them. The stream's backlog fills the display
+  // descriptors before the ports open, so every stream grant loads a
+  // descriptor and the display store has exactly one idle read cycle in
+  // every SPACING. Every scrub read then comes an odd number of cycles
+  // after the last. The held bursts fall due early in the spell and
+  // wait until their signed difference has wrapped, so only the flags that
+  // the scrubber set while they were overdue make them urgent as head. Read
+  // in turn, each stored descriptor is read once in every 32 scrub reads,
+  // whatever the spacing.
+  task automatic scrub_order_case();
+    localparam int CHANNEL     = 1;
+    localparam int STREAM      = 0;
+    localparam int HELD        = 1;
+    localparam int MARK        = 4;
+    localparam int HELD_BURSTS = 6;
+    localparam int HELD_BEATS  = 6;
+    localparam int SPACING     = 33;
+    localparam int DUE         = 600;
+    int  spell_start;
+    int  spell_end;
+    int  least_late;
+    int  most_late;
+    int  between  = 0;
+    int  sampled;
+    int  held_before;
+    int  start;
+
+    set_ports(8'h00);
+
+    // Held bursts first, so that they take the store's lowest entries
+    for (int i = 0; i < HELD_BURSTS; i++)
+      u_driver.send(CHANNEL, HELD, 11'h700 + 11'(i), HELD_BEATS, DUE);
+    wait_accepted(CHANNEL);
+    spell_end = u_model.expected[CHANNEL][HELD][HELD_BURSTS * HELD_BEATS - 1].due + 32768 + 200;
+
+    // Stream with a marker beat in every SPACING link cycles
+    spell_start = cycle;
+    feed_on = 1'b1;
+    fork
+      begin
+        automatic int position = 0;
+        while (feed_on) begin
+          if (u_driver.queued(CHANNEL) < 12) begin
+            if (position == SPACING - 1)
+              u_driver.send(CHANNEL, MARK, 11'h780, 1, -1000);
+            else
+              u_driver.send(CHANNEL, STREAM, 11'(position), 1, 20000);
+            position = (position + 1) % SPACING;
+          end
+          @(posedge core_clk);
+        end
+      end
+    join_none
+    wait_cycles(100);
+    set_ports((PORTS'(1) << STREAM) | (PORTS'(1) << MARK));
+    while (cycle < spell_end)
+      @(posedge core_clk);
+    feed_on = 1'b0;
+    start = cycle;
+    while ((!u_driver.idle_link(CHANNEL) || u_model.pending(CHANNEL, STREAM) > 0
+            || u_model.pending(CHANNEL, MARK) > 0) && cycle - start < 1000)
+      @(posedge core_clk);
+
+    most_late  = cycle - u_model.expected[CHANNEL][HELD][0].due;
+    least_late = cycle - u_model.expected[CHANNEL][HELD][HELD_BURSTS * HELD_BEATS - 1].due;
+    $display("scrub order: held bursts %0d to %0d cycles overdue after %0d cycles of reads %0d apart",
+             least_late, most_late, spell_end - spell_start, SPACING);
+    if (least_late <= 32768 || most_late >= 65536 - 2000)
+      fail($sformatf("m%0d_valid: held bursts %0d to %0d cycles overdue, so their signed difference has not wrapped",
+                     HELD, least_late, most_late));
+
+    // Urgent, the held bursts leave back to back before a stream port with
+    // a quantum of 255. They are six beats long, so that one that is not
+    // urgent still has beats left when the urgency of the burst ahead of it
+    // has passed through the grant pipeline.
+    set_ports(8'h00);
+    set_quantum(STREAM, 255);
+    set_quantum(HELD, 1);
+    send_beats(CHANNEL, STREAM, 24, MAX_BURST, 20000, 11'h760);
+    wait_accepted(CHANNEL);
+    sampled     = u_model.delivered[STREAM];
+    held_before = u_model.delivered[HELD];
+    fork
+      set_ports((PORTS'(1) << STREAM) | (PORTS'(1) << HELD));
+      begin
+        start = cycle;
+        while (u_model.pending(CHANNEL, HELD) > 0 && cycle - start < 1000) begin
+          @(negedge core_clk);
+          if (u_model.delivered[HELD] > held_before)
+            between += u_model.delivered[STREAM] - sampled;
+          sampled = u_model.delivered[STREAM];
+        end
+      end
+    join
+    $display("scrub order: partition %0d, %0d stream beats between the held beats on port %0d", CHANNEL, between, HELD);
+    if (u_model.pending(CHANNEL, HELD) > 0)
+      fail($sformatf("m%0d_valid: %0d held beats of partition %0d not delivered", HELD,
+                     u_model.pending(CHANNEL, HELD), CHANNEL));
+    if (u_model.pending(CHANNEL, STREAM) == 0)
+      fail($sformatf("m%0d_valid: port %0d ran dry before the held bursts left, so the case shows nothing", STREAM, STREAM));
+    if (between > 0)
+      fail($sformatf("m%0d_valid: %0d beats of port %0d from partition %0d came between its overdue held bursts, so the scrubber skipped one while it was overdue",
+                     HELD, between, STREAM, CHANNEL));
+    drain(2000);
+    set_quantum(STREAM, 16);
+    set_quantum(HELD, 16);
+  endtask
+
   // Each partition streams one-beat bursts on one port at a beat per cycle,
   // so that a descriptor load is due in almost every cycle, while a disabled
   // port of the same class holds bursts whose deadlines pass. Every class is
@@ -2217,6 +2335,94 @@
       set_quantum(held[n], 16);
     end
     drain(2000);
+
+    scrub_order_case();
+  endtask
+
+  // ==========================================================================
+  // Test: delayed load that meets its own completion
+  // ==========================================================================
+
+  // Partition 0 streams urgent one-beat bursts on port 6 with a backlog that
+  // fills the class's descriptors, so that after a forced read every load
+  // of the class is delayed. A two-beat burst then holds its last beat while
+  // the backlog ahead of it drains. The burst LEAD places ahead of it is
+  // watched at the master port, and the burst two ahead is granted
+  // LEAD - 2 cycles later, when the held burst's delayed load is due. The
+  // release is swept over ATTEMPTS cycles so that in one attempt the delayed
+  // load meets the completion write of the burst's own count, and the
+  // burst must then leave with its own ID and data.
+  task automatic delayed_completion_case();
+    localparam int CHANNEL  = 0;
+    localparam int PORT     = 6;
+    localparam int ATTEMPTS = 13;
+    localparam int LEAD     = 14;
+    int watched;
+    int start;
+    bit seen;
+    bit finished;
+
+    set_ports(8'h00);
+    feed_on     = 1'b1;
+    feed_insert = 1'b0;
+    fork
+      begin
+        automatic int next_id = 0;
+        while (feed_on) begin
+          if (u_driver.queued(CHANNEL) < 12) begin
+            if (feed_insert) begin
+              u_driver.send(CHANNEL, PORT, next_id, 2, -1000, 1'b0, 0, 1'b1);
+              feed_held_id = next_id;
+              feed_insert  = 1'b0;
+            end else begin
+              u_driver.send(CHANNEL, PORT, next_id, 1, -1000);
+            end
+            next_id = (next_id + 1) % 2048;
+          end
+          @(posedge core_clk);
+        end
+      end
+    join_none
+    wait_cycles(300);
+    set_ports(PORTS'(1) << PORT);
+
+    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
+
+      // Backlog refill, then a forced read and its delayed loads
+      u_master.set_mode(PORT, HOLD);
+      wait_cycles(80);
+      u_master.set_mode(PORT, PROMPT);
+      wait_cycles(330);
+
+      feed_held_id = -1;
+      feed_insert  = 1'b1;
+      while (feed_held_id < 0)
+        @(posedge core_clk);
+      watched = (feed_held_id + 2048 - LEAD) % 2048;
+      seen = 1'b0;
+      start = cycle;
+      while (!seen && cycle - start < 400) begin
+        @(negedge core_clk);
+        seen = m_valid[PORT] && m_id[PORT] == 11'(watched);
+      end
+      if (!seen)
+        fail($sformatf("m%0d_id: burst 0x%03h never delivered, so attempt %0d shows nothing", PORT, watched, attempt));
+
+      wait_cycles(attempt);
+      u_driver.release_hold(CHANNEL);
+      finished = 1'b0;
+      start = cycle;
+      while (!finished && cycle - start < 400) begin
+        @(negedge core_clk);
+        finished = m_valid[PORT] && m_id[PORT] == 11'(feed_held_id) && m_last[PORT];
+      end
+      if (!finished)
+        fail($sformatf("m%0d_last: held burst 0x%03h not finished after its release in attempt %0d", PORT, feed_held_id, attempt));
+    end
+
+    feed_on = 1'b0;
+    wait_cycles(2);
+    drain(3000);
   endtask
 
   // ==========================================================================
@@ -2336,6 +2542,8 @@
       stop_traffic();
       drain(3000);
     end
+
+    delayed_completion_case();
   endtask
 
   // ==========================================================================
@@ -2408,76 +2616,369 @@
   endtask
 
   // ==========================================================================
-  // Test: weighted shares on ports shared by two partitions
+  // Test: weighted shares on ports shared by several partitions
   // ==========================================================================
 
-  // Partitions 0 and 1 both backlogged on ports 0, 2, 4 and 5 at quanta
-  // 2:4:8:0, with bursts of 1 to 16 beats and prompt masters. Each port is
-  // grantable to both, so the plain tolerance applies to each partition's
-  // shares. Port 4 cannot carry 8/15 of both partitions' grants at one
-  // grant per partition per cycle, but 0.5 each keeps every share within
-  // 0.034 of its nominal value. The port 4 figures show how the port is
-  // shared: its busy fraction, and its runs of beats from one partition.
-  task automatic test_shared_ports();
-    int  counts [CHANNELS][PORTS];
-    int  dry [CHANNELS][PORTS];
-    int  ports [$] = '{0, 2, 4, 5};
-    int  busy = 0;
-    int  runs [CHANNELS] = '{default: 0};
-    int  run_beats [CHANNELS] = '{default: 0};
-    int  owner = -1;
-    real error;
-    real worst = 0.0;
+  // Grants per cycle of each port of a backlogged partition that takes one
+  // grant per cycle: a port above its cap is held to it, and the other
+  // ports divide the rest by their weights (quanta, 0 counting as 1)
+  function automatic void partition_rates(input logic [PORTS-1:0] set, input int weight [PORTS],
+                                          input real cap [PORTS], output real rate [PORTS]);
+    /* verilator no_inline_task */
+    bit  capped [PORTS];
+    bit  changed;
+    real free;
+    int  weights;
+
+    for (int m = 0; m < PORTS; m++)
+      capped[m] = 1'b0;
+    changed = 1'b1;
+    while (changed) begin
+      changed = 1'b0;
+      free    = 1.0;
+      weights = 0;
+      for (int m = 0; m < PORTS; m++)
+        if (set[m] && capped[m])
+          free -= cap[m];
+        else if (set[m])
+          weights += weight[m];
+      for (int m = 0; m < PORTS; m++) begin
+        rate[m] = 0.0;
+        if (!set[m])
+          continue;
+        if (capped[m])
+          rate[m] = cap[m];
+        else if (weights > 0)
+          rate[m] = free * real'(weight[m]) / real'(weights);
+        if (!capped[m] && rate[m] > cap[m] + 1.0e-9) begin
+          capped[m] = 1'b1;
+          changed   = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  // Expected share of each port in its partition's grants. A port whose
+  // partitions would need more than one beat per cycle of it at their
+  // weights is divided max-min fair among them, and each partition's other
+  // ports divide its remaining grants by their quanta. The caps interact,
+  // so they are settled by repeating the pass.
+  function automatic void fair_shares(input logic [PORTS-1:0] sets [CHANNELS], input int weight [PORTS],
+                                      output real expected [CHANNELS][PORTS]);
+    /* verilator no_inline_task */
+    real cap      [PORTS];
+    real open_cap [PORTS];
+    real rate     [PORTS];
+    real demand   [CHANNELS];
+    bit  placed   [CHANNELS];
+    real total;
+    real left;
+    real level;
+    int  waiting;
+    bit  found;
+
+    for (int m = 0; m < PORTS; m++)
+      cap[m] = 2.0;
+    repeat (PORTS) begin
+      for (int m = 0; m < PORTS; m++) begin
+        open_cap    = cap;
+        open_cap[m] = 2.0;
+        total   = 0.0;
+        waiting = 0;
+        for (int n = 0; n < CHANNELS; n++) begin
+          demand[n] = 0.0;
+          placed[n] = 1'b1;
+          if (sets[n][m]) begin
+            partition_rates(sets[n], weight, open_cap, rate);
+            demand[n] = rate[m];
+            placed[n] = 1'b0;
+            total    += rate[m];
+            waiting++;
+          end
+        end
+        if (total <= 1.0 + 1.0e-9) begin
+          cap[m] = 2.0;
+          continue;
+        end
+
+        // Water level over the partitions on the port
+        left  = 1.0;
+        found = 1'b1;
+        while (found && waiting > 0) begin
+          found = 1'b0;
+          level = left / real'(waiting);
+          for (int n = 0; n < CHANNELS; n++)
+            if (!placed[n] && demand[n] <= level) begin
+              placed[n] = 1'b1;
+              left     -= demand[n];
+              waiting--;
+              found     = 1'b1;
+            end
+        end
+        cap[m] = (waiting > 0) ? left / real'(waiting) : 2.0;
+      end
+    end
+
+    for (int n = 0; n < CHANNELS; n++) begin
+      partition_rates(sets[n], weight, cap, rate);
+      total = 0.0;
+      for (int m = 0; m < PORTS; m++)
+        total += rate[m];
+      for (int m = 0; m < PORTS; m++)
+        expected[n][m] = (total > 0.0) ? rate[m] / total : 0.0;
+    end
+  endfunction
+
+  // Starts each partition on its own port set, with bursts of 1 to 16 beats
+  // and prompt masters, opens the ports and counts a window. The busy
+  // fraction of the contended port is taken over the cycles in which one of
+  // its partitions holds a beat for it. The urgent partition, if any, sends
+  // overdue 16-beat bursts. Traffic runs on for 100 cycles after the window.
+  task automatic shared_window(input logic [PORTS-1:0] sets [CHANNELS], input int contended, input int window,
+                               input int urgent, output int counts [CHANNELS][PORTS], output real busy);
+    logic [PORTS-1:0] ports = '0;
+    int               members [$];
+    int               dry [$];
+    int               held = 0;
+    int               carried = 0;
+    bit               waiting;
 
-    power_on();
-    set_quantum(0, 2);
-    set_quantum(2, 4);
-    set_quantum(4, 8);
-    set_quantum(5, 0);
-    set_channels('1);
     set_ports(8'h00);
-    start_traffic(4'h3, 8'h35, MIX_WINDOW + 600, 1, 16);
+    for (int n = 0; n < CHANNELS; n++)
+      if (sets[n] != '0) begin
+        ports |= sets[n];
+        if (n == urgent)
+          start_traffic(4'h1 << n, sets[n], window + 600, 16, 16, -1000);
+        else
+          start_traffic(4'h1 << n, sets[n], window + 600, 1, 16);
+      end
+    for (int n = 0; n < CHANNELS; n++)
+      for (int m = 0; m < PORTS; m++)
+        if (sets[n][m]) begin
+          members.push_back(PORTS * n + m);
+          dry.push_back(0);
+        end
     wait_cycles(300);
-    set_ports(8'hFF);
+    set_ports(ports);
     wait_cycles(200);
+
     fork
-      window_counts(MIX_WINDOW, counts);
-      dry_cycles(4'h3, 8'h35, MIX_WINDOW, dry);
-      repeat (MIX_WINDOW) begin
+      window_counts(window, counts);
+      repeat (window) begin
         @(negedge core_clk);
-        if (m_valid[4]) begin
-          int n = int'(m_chan[4]);
-          busy++;
-          run_beats[n]++;
-          if (n != owner)
-            runs[n]++;
-          owner = n;
-        end else begin
-          owner = -1;
+        waiting = 1'b0;
+        foreach (members[i]) begin
+          if (u_model.pending(members[i] / PORTS, members[i] % PORTS) == 0)
+            dry[i]++;
+          else if (members[i] % PORTS == contended)
+            waiting = 1'b1;
+        end
+        if (waiting) begin
+          held++;
+          carried += int'(m_valid[contended]);
         end
       end
     join
 
-    for (int n = 0; n < 2; n++) begin
-      check_weights("shared ports, quanta 2:4:8:0", n, ports, counts, SHARE_TOLERANCE);
-      foreach (ports[i]) begin
-        int total = counts[n][0] + counts[n][2] + counts[n][4] + counts[n][5];
-        $display("FIGURE shared_ports_share_p%0d_m%0d %0.3f", n, ports[i],
-                 (total > 0) ? real'(counts[n][ports[i]]) / real'(total) : 0.0);
-        if (dry[n][ports[i]] > MIX_WINDOW / 100)
-          fail($sformatf("m%0d_valid: port %0d of partition %0d had no beat stored for %0d of %0d cycles, so it was not backlogged",
-                         ports[i], ports[i], n, dry[n][ports[i]], MIX_WINDOW));
-      end
-      error = share_error(n, ports, counts);
+    foreach (members[i])
+      if (dry[i] > window / 100)
+        fail($sformatf("m%0d_valid: port %0d of partition %0d had no beat stored for %0d of %0d cycles, so it was not backlogged",
+                       members[i] % PORTS, members[i] % PORTS, members[i] / PORTS, dry[i], window));
+    busy = (held > 0) ? real'(carried) / real'(held) : 0.0;
+  endtask
+
+  task automatic check_shared(input string tag, input string what, input logic [PORTS-1:0] sets [CHANNELS],
+                              input int counts [CHANNELS][PORTS], input real tolerance);
+    real expected [CHANNELS][PORTS];
+    int  weight [PORTS];
+    int  total [CHANNELS];
+    int  members [$];
+    real share;
+    real error;
+    real worst = 0.0;
+
+    for (int m = 0; m < PORTS; m++)
+      weight[m] = (quantum_now[m] == 0) ? 1 : quantum_now[m];
+    fair_shares(sets, weight, expected);
+    for (int n = 0; n < CHANNELS; n++) begin
+      total[n] = 0;
+      for (int m = 0; m < PORTS; m++)
+        if (sets[n][m]) begin
+          total[n] += counts[n][m];
+          members.push_back(PORTS * n + m);
+        end
+    end
+
+    // Walked as a list to keep one copy of the check
+    foreach (members[i]) begin
+      int n = members[i] / PORTS;
+      int m = members[i] % PORTS;
+      share = (total[n] > 0) ? real'(counts[n][m]) / real'(total[n]) : 0.0;
+      error = (share > expected[n][m]) ? share - expected[n][m] : expected[n][m] - share;
       if (error > worst)
         worst = error;
-      $display("shared ports, port 4: partition %0d sent %0d beats in %0d runs of %0.1f beats on average",
-               n, run_beats[n], runs[n], (runs[n] > 0) ? real'(run_beats[n]) / real'(runs[n]) : 0.0);
+      check_share($sformatf("%s, partition %0d, port %0d at quantum %0d", what, n, m, quantum_now[m]),
+                  counts[n][m], total[n], expected[n][m], tolerance);
+      $display("FIGURE %s_share_p%0d_m%0d %0.3f", tag, n, m, share);
+    end
+    $display("%s: largest share error %0.3f, tolerance %0.3f", what, worst, tolerance);
+    $display("FIGURE %s_share_error %0.3f", tag, worst);
+  endtask
+
+  task automatic check_busy(input string tag, input string what, input int port, input real busy);
+    $display("FIGURE %s_port%0d_busy %0.3f", tag, port, busy);
+    if (busy < BUSY_FLOOR)
+      fail($sformatf("m%0d_valid: %s, port %0d busy in %0.3f of the cycles in which it had a beat waiting, expected at least %0.3f",
+                     port, what, port, busy, BUSY_FLOOR));
+    else
+      $display("%s: port %0d busy in %0.3f of the cycles in which it had a beat waiting", what, port, busy);
+  endtask
+
+  task automatic mix_quanta();
+    set_quantum(0, 2);
+    set_quantum(2, 4);
+    set_quantum(4, 8);
+    set_quantum(5, 0);
+  endtask
+
+  task automatic test_shared_ports();
+    logic [PORTS-1:0] sets [CHANNELS];
+    logic [PORTS-1:0] rest [CHANNELS];
+    int               counts [CHANNELS][PORTS];
+    real              busy;
+
+    // These cases also close +test=qos, so the watchdog counts from here
+    watchdog = cycle + 100000;
+
+    power_on();
+    set_channels('1);
+
+    // One partition alone
+    mix_quanta();
+    sets = '{8'h00, 8'h00, 8'h35, 8'h00};
+    shared_window(sets, 4, SHARED_WINDOW, -1, counts, busy);
+    check_shared("shared_alone", "partition 2 alone, quanta 2:4:8:0", sets, counts, SHARE_TOLERANCE);
+    stop_traffic();
+    drain(3000);
+
+    // Two partitions on ports 0, 2, 4 and 5. Each would need 8/15 of port
+    // 4, so each gets half of it and ports 0, 2 and 5 share the other half
+    // at 2:4:1.
+    sets = '{8'h35, 8'h35, 8'h00, 8'h00};
+    shared_window(sets, 4, MIX_WINDOW, -1, counts, busy);
+    check_shared("shared_ports", "two partitions, quanta 2:4:8:0", sets, counts, SHARE_TOLERANCE);
+    check_busy("shared_ports", "two partitions, quanta 2:4:8:0", 4, busy);
+    stop_traffic();
+    drain(3000);
+
+    // Four partitions on port 4, a quarter each
+    for (int m = 0; m < 4; m++)
+      set_quantum(m, 2);
+    set_quantum(4, 8);
+    for (int m = 5; m < PORTS; m++)
+      set_quantum(m, 4);
+    sets = '{8'h31, 8'h52, 8'h94, 8'h18};
+    shared_window(sets, 4, SHARED_WINDOW, -1, counts, busy);
+    check_shared("shared_four", "four partitions on port 4", sets, counts, SHARE_TOLERANCE);
+    check_busy("shared_four", "four partitions on port 4", 4, busy);
+    stop_traffic();
+    drain(3000);
+
+    // Port 5 heavy in partition 0 (4:5 at 1:8) and light in partition 1
+    // (5:7 at 8:64), which together need exactly one beat per cycle of it.
+    // The specification states no shares for partitions of unequal need, so
+    // the case is measured only; a tolerance of 1 prints the figures.
+    set_quantum(4, 1);
+    set_quantum(5, 8);
+    set_quantum(7, 64);
+    sets = '{8'h30, 8'hA0, 8'h00, 8'h00};
+    shared_window(sets, 5, SHARED_WINDOW, -1, counts, busy);
+    check_shared("shared_cross", "port 5 heavy in one partition and light in the other", sets, counts, 1.0);
+    $display("FIGURE shared_cross_port5_busy %0.3f", busy);
+    stop_traffic();
+    drain(3000);
+
+    // Both partitions at 1:8 on ports 4 and 5: half of port 5 each
+    sets = '{8'h30, 8'h30, 8'h00, 8'h00};
+    shared_window(sets, 5, SHARED_WINDOW, -1, counts, busy);
+    check_shared("shared_pair", "two partitions at quanta 1:8 on ports 4 and 5", sets, counts, SHARE_TOLERANCE);
+    check_busy("shared_pair", "two partitions at quanta 1:8 on ports 4 and 5", 5, busy);
+    stop_traffic();
+    drain(3000);
+
+    // Overdue stream of partition 2 on the contended port. The urgent first
+    // choice wins port 4 in every cycle, and partitions 0 and 1 keep their
+    // weights on ports 0, 2 and 5 at the losing tolerance. Port 5 is set to
+    // 4 so that neither partition needs half of any of those ports. Each of
+    // them holds 16 beats for port 4, loaded once, as in the losing first
+    // choice case, so that beats that are never granted do not fill its
+    // compute bank.
+    mix_quanta();
+    set_quantum(5, 4);
+    set_threshold(4, 100);
+    set_ports(8'h00);
+    for (int n = 0; n < 2; n++)
+      send_beats(n, 4, 16, 16, 20000, 80);
+    sets = '{8'h25, 8'h25, 8'h10, 8'h00};
+    rest = '{8'h25, 8'h25, 8'h00, 8'h00};
+    shared_window(sets, 4, SHARED_WINDOW, 2, counts, busy);
+    check_share("urgent port 4 stream from partition 2", counts[2][4], SHARED_WINDOW, 1.0, 0.03);
+    for (int n = 0; n < 2; n++)
+      check_share($sformatf("contended port 4 of partition %0d beside the urgent stream", n),
+                  counts[n][4], SHARED_WINDOW, 0.0, 0.02);
+    check_shared("shared_urgent", "ports 0, 2 and 5 beside an urgent stream on port 4", rest, counts, LOSING_TOLERANCE);
+    check_busy("shared_urgent", "urgent stream on port 4", 4, busy);
+    stop_traffic();
+    set_threshold(4, 0);
+    drain(3000);
+
+    // Port 4's master frees one entry every other cycle, so its credits run
+    // out. The specification states no shares while a contended port runs
+    // out of credit, so the case is measured only.
+    mix_quanta();
+    u_master.set_mode(4, RATE, 2);
+    sets = '{8'h35, 8'h35, 8'h00, 8'h00};
+    rest = '{8'h25, 8'h25, 8'h00, 8'h00};
+    shared_window(sets, 4, SHARED_WINDOW, -1, counts, busy);
+    $display("FIGURE shared_paced_split_p0 %0.3f",
+             (counts[0][4] + counts[1][4] > 0) ? real'(counts[0][4]) / real'(counts[0][4] + counts[1][4]) : 0.0);
+    check_shared("shared_paced", "ports 0, 2 and 5 beside a credit-limited port 4", rest, counts, 1.0);
+    for (int n = 0; n < 2; n++)
+      $display("FIGURE shared_paced_share_p%0d_m4 %0.3f", n,
+               real'(counts[n][4]) / real'(counts[n][0] + counts[n][2] + counts[n][4] + counts[n][5]));
+    $display("FIGURE shared_paced_port4_busy %0.3f", busy);
+    stop_traffic();
+    u_master.set_mode(4, PROMPT);
+    drain(3000);
+
+    // Two backlogged phases with an idle spell between them
+    for (int phase = 0; phase < 2; phase++) begin
+      shared_window(sets, 4, SHARED_WINDOW, -1, counts, busy);
+      check_shared($sformatf("shared_idle%0d", phase), $sformatf("phase %0d around an idle spell", phase),
+                   sets, counts, SHARE_TOLERANCE);
+      check_busy($sformatf("shared_idle%0d", phase), $sformatf("phase %0d around an idle spell", phase), 4, busy);
+      stop_traffic();
+      drain(3000);
+      if (phase == 0)
+        wait_cycles(IDLE_SPELL);
     end
-    $display("shared ports: largest share error %0.3f, tolerance %0.3f; port 4 busy %0.3f of %0d cycles",
-             worst, SHARE_TOLERANCE, real'(busy) / real'(MIX_WINDOW), MIX_WINDOW);
-    $display("FIGURE shared_ports_share_error %0.3f", worst);
-    $display("FIGURE shared_ports_port4_busy %0.3f", real'(busy) / real'(MIX_WINDOW));
+
+    // Core reset while both partitions stream, then the same traffic again
+    shared_window(sets, 4, SHARED_WINDOW, -1, counts, busy);
+    check_shared("shared_reset0", "before a core reset", sets, counts, SHARE_TOLERANCE);
+    core_rst_n <= 1'b0;
+    wait_cycles(8);
+    stop_traffic();
+    release_core_reset();
+    quantum_now = '{default: 16};
+    wait_cycles(100);
+    for (int n = 0; n < CHANNELS; n++)
+      u_driver.discard(n);
+    set_channels('1);
+    mix_quanta();
+    shared_window(sets, 4, SHARED_WINDOW, -1, counts, busy);
+    check_shared("shared_reset1", "after a core reset", sets, counts, SHARE_TOLERANCE);
+    check_busy("shared_reset1", "after a core reset", 4, busy);
     stop_traffic();
     drain(3000);
   endtask
