// ============================================================================
// spica_ref_model.sv
// Reference model and scoreboard of the slice
// ============================================================================

module spica_ref_model #(
  parameter int CHANNELS    = 4,
  parameter int PORTS       = 8,
  parameter int MAX_BURST   = 16,
  parameter int LATENCY     = 10,
  parameter int PORT_CREDIT = 32
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          armed,
  input  int                            cycle,
  input  logic [15:0]                   tb_count,
  input  logic [CHANNELS-1:0]           ch_rvalid,
  input  logic [CHANNELS-1:0]           ch_rready,
  input  logic [CHANNELS-1:0][127:0]    ch_rdata,
  input  logic [CHANNELS-1:0][31:0]     ch_rside,
  input  logic [PORTS-1:0]              m_valid,
  input  logic [PORTS-1:0][127:0]       m_data,
  input  logic [PORTS-1:0][10:0]        m_id,
  input  logic [PORTS-1:0]              m_last,
  input  logic [PORTS-1:0]              m_err,
  input  logic [PORTS-1:0][1:0]         m_chan,
  input  logic [PORTS-1:0]              m_credit,
  input  logic [CHANNELS-1:0]           chan_off,
  input  logic [PORTS-1:0]              port_off,
  input  logic [PORTS-1:0]              port_open,
  output int                            errors
);

  typedef struct {
    logic [127:0] data;
    logic [10:0]  id;
    logic         last;
    logic         err;
    logic [15:0]  deadline;
    int           cycle;
    int           due;
  } beat_t;

  // Expected beats, per channel and port, in arrival order
  beat_t expected [CHANNELS][PORTS][$];

  // Link state
  logic        in_burst    [CHANNELS];
  int          burst_beats [CHANNELS];
  logic [2:0]  burst_port  [CHANNELS];
  logic [10:0] burst_id    [CHANNELS];
  logic [15:0] burst_dead  [CHANNELS];
  int          burst_due   [CHANNELS];

  // Statistics
  int accepted        [CHANNELS];
  int delivered       [PORTS];
  int delivered_from  [CHANNELS][PORTS];
  int last_latency    [PORTS];
  int latency_min     = 1 << 30;
  int latency_max     = 0;
  int outstanding     [PORTS];
  int reset_low       = 0;
  int since_reset     = 0;
  int total_delivered = 0;
  logic [15:0] tb_previous = '0;

  // Grant hold of a starved class, per partition and class
  int last_run        [CHANNELS][3];
  int run_end         [CHANNELS][3];
  int backlog_run     [CHANNELS][3];
  int withheld        [CHANNELS][3];
  int hold_judged     = 0;

  // Link and port order of each partition, kept while order_log is set
  bit          order_log = 1'b0;
  beat_t       logged      [CHANNELS][PORTS][$];
  int          seen_port   [CHANNELS][$];
  int          seen_cycle  [CHANNELS][$];

  localparam int REPORTS = 25;

  // Sampled cycles of core_rst_n low after which the outputs must be idle:
  // 4 cycles of synchronizer and pipeline, the output register and one spare
  localparam int RESET_SETTLE = 7;

  initial begin
    errors = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      in_burst[n] = 1'b0;
      accepted[n] = 0;
      burst_beats[n] = 0;
    end
    for (int m = 0; m < PORTS; m++) begin
      delivered[m] = 0;
      last_latency[m] = 0;
      outstanding[m] = 0;
      for (int n = 0; n < CHANNELS; n++)
        delivered_from[n][m] = 0;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      for (int c = 0; c < 3; c++) begin
        last_run[n][c]    = 0;
        run_end[n][c]     = -(1 << 20);
        backlog_run[n][c] = 0;
        withheld[n][c]    = 0;
      end
    end
  end

  // ==========================================================================
  // Queries
  // ==========================================================================

  function automatic int pending(input int channel, input int port);
    return expected[channel][port].size();
  endfunction

  function automatic int pending_port(input int port);
    int total = 0;
    for (int n = 0; n < CHANNELS; n++)
      total += expected[n][port].size();
    return total;
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++)
        total += expected[n][m].size();
    return total;
  endfunction

  function automatic logic [15:0] head_deadline(input int channel, input int port, input int beat = 0);
    return (expected[channel][port].size() > beat) ? expected[channel][port][beat].deadline : 16'h0;
  endfunction

  // Slack, 18 bits wide with saturation
  function automatic int slack(input int difference, input int remaining);
    int value;
    value = difference - remaining;
    if (value > 131071)
      value = 131071;
    if (value < -131072)
      value = -131072;
    return value;
  endfunction

  // Urgency of the burst that holds a stored beat, were it head now. The
  // deadline difference is counted in whole cycles from arrival, so a burst
  // once overdue stays overdue however long it waits.
  function automatic bit burst_urgent(input int channel, input int port, input int beat,
                                      input int remaining, input logic [15:0] threshold);
    int difference;
    difference = expected[channel][port][beat].due - cycle;
    return difference < 0 || slack(difference, remaining) < int'(threshold);
  endfunction

  // First tb_count value at which a waiting head burst turns urgent
  function automatic logic [15:0] escalation_time(input logic [15:0] deadline, input int remaining,
                                                  input logic [15:0] threshold);
    return 16'(int'(deadline) - remaining - int'(threshold) + 1);
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= REPORTS)
      $display("MISMATCH cycle %0d %s", cycle, text);
  endtask

  // ==========================================================================
  // Schedulers and allocator
  // ==========================================================================

  // Cycles from a beat on the link to its port list and to the spine's beat
  // counter, and from the allocator's first stage to its second, to the
  // grant at the scheduler, to the first choice at the allocator and to the
  // beat at the master port
  localparam int TO_LIST       = 2;
  localparam int TO_COUNTER    = 3;
  localparam int TO_MOVES      = 1;
  localparam int TO_SCHEDULER  = TO_MOVES + 2;
  localparam int TO_ALLOCATOR  = 2;
  localparam int TO_PORT       = 7;
  localparam int JUDGED        = TO_ALLOCATOR + TO_SCHEDULER;
  localparam int MODEL_CYCLES  = 2048;
  localparam int HISTORY       = 8;

  // Grant order of each partition predicted by predict_orders, and the
  // allocations in it that the rotating state of the spine decides
  int          predicted   [CHANNELS][$];
  int          unresolved  [CHANNELS];

  task automatic log_start();
    for (int n = 0; n < CHANNELS; n++) begin
      for (int m = 0; m < PORTS; m++)
        logged[n][m].delete();
      seen_port[n].delete();
      seen_cycle[n].delete();
    end
    order_log = 1'b1;
  endtask

  task automatic log_stop();
    order_log = 1'b0;
  endtask

  function automatic int next_after(input bit request [PORTS], input int after);
    for (int step = 1; step <= PORTS; step++)
      if (request[(after + step) % PORTS])
        return (after + step) % PORTS;
    return -1;
  endfunction

  // Grant order of every partition from the reset state, with the ports
  // enabled together. The beats are those logged since log_start, the
  // masters return credits at once, and only a stamp that is overdue on
  // arrival makes a burst urgent. Cycle 0 is the first cycle in which the
  // credit flags are set, the allocation of the first delivered beat.
  //
  // The first pass gives each port to an urgent first choice. Between equals
  // the spine's port lags decide, and its second stage moves grants between
  // ports that several partitions hold beats for; the model keeps neither,
  // and the pointers, the turn token and the fill turn are not seen at the
  // ports. An allocation that they decide is counted in unresolved: a
  // contest of equals, a port grantable for several partitions, a fill pick
  // between ports of equal rank, and free ports that several waiting
  // partitions could take. gnt_lost marks a loss to an urgent first choice
  // and gnt_keep any other loss.
  task automatic predict_orders(input int quanta [PORTS]);
    int  share          [PORTS];
    int  deficit        [CHANNELS][PORTS];
    int  received       [CHANNELS][PORTS];
    int  allotted       [CHANNELS][PORTS];
    int  listed         [CHANNELS][PORTS];
    int  counted        [CHANNELS][PORTS];
    bit  losing         [CHANNELS][PORTS];
    bit  outranked      [CHANNELS][PORTS];
    bit  aged           [CHANNELS][PORTS];
    bit  grantable      [CHANNELS][PORTS];
    int  pointer        [CHANNELS];
    int  urgent_pointer [CHANNELS];
    int  port_pointer   [PORTS];
    int  received_at    [HISTORY][CHANNELS][PORTS];
    bit  urgent_at      [HISTORY][CHANNELS][PORTS];
    bit  positive_at    [HISTORY][CHANNELS][PORTS];
    int  choice_at      [HISTORY][CHANNELS];
    int  grant_at       [HISTORY][CHANNELS];
    bit  lost_at        [HISTORY][CHANNELS];
    bit  keep_at        [HISTORY][CHANNELS];
    int  charged        [PORTS];
    int  arrived        [PORTS];
    int  next_deficit   [PORTS];
    bit  renewed        [CHANNELS][PORTS];
    bit  losing_now     [PORTS];
    bit  outranked_now  [PORTS];
    bit  stale          [PORTS];
    bit  eligible       [PORTS];
    bit  urgent_now     [PORTS];
    bit  holding        [PORTS];
    bit  urgent_pick    [PORTS];
    int  first          [CHANNELS];
    int  winner         [PORTS];
    bit  winner_urgent  [PORTS];
    bit  waiting        [CHANNELS];
    bit  taken          [PORTS];
    int  largest = 1;
    int  origin  = 1 << 30;
    int  total   = 0;
    int  placed  = 0;
    int  now;
    int  mask_at;
    int  grant;
    int  choice;
    int  sent;
    int  next_port;
    int  urgent_port;
    int  delayed;
    bit  missed;
    bit  pass;
    bit  stay;
    bit  move;
    bit  new_round;
    bit  others;
    bit  filled;
    bit  waiting_other;
    bit  keep_turn;

    for (int n = 0; n < CHANNELS; n++) begin
      predicted[n].delete();
      unresolved[n] = 0;
      if (seen_cycle[n].size() > 0 && seen_cycle[n][0] - TO_PORT < origin)
        origin = seen_cycle[n][0] - TO_PORT;
    end
    if (origin == 1 << 30)
      return;

    for (int m = 0; m < PORTS; m++) begin
      share[m]        = (quanta[m] == 0) ? 1 : quanta[m];
      largest         = (share[m] > largest) ? share[m] : largest;
      port_pointer[m] = -1;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      pointer[n]        = 0;
      urgent_pointer[n] = 0;
      for (int m = 0; m < PORTS; m++) begin
        deficit[n][m]  = 0;
        losing[n][m]   = 1'b0;
        outranked[n][m] = 1'b0;
        aged[n][m]     = 1'b0;
        renewed[n][m]  = 1'b0;
        received[n][m] = 0;
        allotted[n][m] = 0;
        listed[n][m]   = 0;
        counted[n][m]  = 0;
        total         += logged[n][m].size();
      end
      for (int h = 0; h < HISTORY; h++) begin
        choice_at[h][n] = -1;
        grant_at[h][n]  = -1;
        lost_at[h][n]   = 1'b0;
        keep_at[h][n]   = 1'b0;
      end
    end

    for (int k = 0; placed < total && k < MODEL_CYCLES; k++) begin
      now = k % HISTORY;

      // ----------------------------------------------------------------------
      // Schedulers
      // ----------------------------------------------------------------------

      for (int n = 0; n < CHANNELS; n++) begin
        grant = grant_at[now][n];

        // Inputs of the cycle
        for (int m = 0; m < PORTS; m++) begin
          while (listed[n][m] < logged[n][m].size()
                 && logged[n][m][listed[n][m]].cycle + TO_LIST <= origin + k)
            listed[n][m]++;
          while (counted[n][m] < logged[n][m].size()
                 && logged[n][m][counted[n][m]].cycle + TO_COUNTER <= origin + k)
            counted[n][m]++;
          eligible[m] = listed[n][m] > received[n][m];

          // The urgent flag follows the head burst through the head and the
          // flag registers, two cycles behind the grants
          delayed = (k >= 2) ? received_at[(k - 2) % HISTORY][n][m] : 0;
          urgent_now[m] = delayed < listed[n][m]
                       && logged[n][m][delayed].due < logged[n][m][delayed].cycle;
        end

        // Charge, down to minus the largest quantum
        for (int m = 0; m < PORTS; m++)
          charged[m] = (m == grant && deficit[n][m] > -largest) ? deficit[n][m] - 1 : deficit[n][m];

        // First choice of JUDGED cycles ago against this cycle's grant and
        // the spine's outcome. Only a loss to another partition's first
        // choice marks the queue, and only a loss to an equal keeps the turn.
        sent   = (k >= JUDGED) ? choice_at[(k - JUDGED) % HISTORY][n] : -1;
        missed = sent >= 0 && grant != sent;
        for (int m = 0; m < PORTS; m++)
          losing_now[m] = (losing[n][m] || (missed && lost_at[now][n] && m == sent)) && m != grant;
        for (int m = 0; m < PORTS; m++)
          outranked_now[m] = (outranked[n][m] || (missed && lost_at[now][n] && !keep_at[now][n] && m == sent))
                             && m != grant;

        // A turn lost to an equal is kept while the partition was granted
        // another port, or while no other queue that it could send, other
        // than one lost to an urgent first choice, holds deficit
        filled        = grant >= 0 && grant != sent;
        waiting_other = 1'b0;
        for (int m = 0; m < PORTS; m++)
          waiting_other |= m != pointer[n] && eligible[m] && deficit[n][m] > 0 && !outranked[n][m];
        keep_turn = keep_at[now][n] && (filled || !waiting_other);

        // Pointer, refills and new round
        pass = missed && sent == pointer[n] && !keep_turn;
        stay = !pass && eligible[pointer[n]] && deficit[n][pointer[n]] > 0;
        next_port = next_after(eligible, pointer[n]);
        move = !stay && next_port >= 0;
        others = 1'b0;
        for (int m = 0; m < PORTS; m++) begin
          holding[m] = eligible[m] && charged[m] > 0;
          arrived[m] = (charged[m] > 0) ? share[m] : charged[m] + share[m];
          others |= holding[m] && !losing_now[m];
        end
        new_round = holding[pointer[n]] && losing_now[pointer[n]] && !others;

        // A losing queue that two new rounds find ungranted with deficit
        // loses its mark at the second
        for (int m = 0; m < PORTS; m++)
          stale[m] = aged[n][m] && holding[m] && !outranked_now[m] && m != pointer[n];
        // The arrival at a queue that a new round has refilled since the
        // pointer last arrived there adds a whole quantum, uncapped. An
        // arrival with a new round takes the round's refill, then its own.
        for (int m = 0; m < PORTS; m++)
          if (move && m == next_port && new_round)
            next_deficit[m] = arrived[m] + share[m];
          else if (move && m == next_port)
            next_deficit[m] = renewed[n][m] ? charged[m] + share[m] : arrived[m];
          else if (new_round)
            next_deficit[m] = arrived[m];
          else
            next_deficit[m] = charged[m];

        // Urgent queues first, then the queue that the pointer rests on or
        // reaches, whatever its deficit after the refill
        for (int m = 0; m < PORTS; m++)
          urgent_pick[m] = eligible[m] && urgent_now[m];
        urgent_port = next_after(urgent_pick, urgent_pointer[n]);
        if (urgent_port >= 0)
          choice = urgent_port;
        else if (stay)
          choice = pointer[n];
        else if (move)
          choice = next_port;
        else
          choice = -1;

        choice_at[now][n] = choice;
        for (int m = 0; m < PORTS; m++) begin
          urgent_at[now][n][m]   = urgent_now[m];
          positive_at[now][n][m] = next_deficit[m] > 0;
        end

        if (move)
          pointer[n] = next_port;
        if (urgent_port >= 0)
          urgent_pointer[n] = urgent_port;
        for (int m = 0; m < PORTS; m++) begin
          deficit[n][m] = next_deficit[m];
          if (new_round)
            renewed[n][m] = eligible[m] && !(move && m == next_port);
          else
            renewed[n][m] = renewed[n][m] && eligible[m] && !(move && m == next_port);
          losing[n][m]  = losing_now[m] && !(new_round && stale[m]);
          outranked[n][m] = outranked_now[m];
          if (new_round)
            aged[n][m] = (aged[n][m] || (losing_now[m] && holding[m])) && m != grant
                         && !(aged[n][m] && holding[m]);
          else
            aged[n][m] = aged[n][m] && m != grant;
        end
        if (grant >= 0)
          received[n][grant]++;
        for (int m = 0; m < PORTS; m++)
          received_at[now][n][m] = received[n][m];
      end

      // ----------------------------------------------------------------------
      // Allocation
      // ----------------------------------------------------------------------

      // No grant comes before cycle 0, so the urgent flags of cycle -1 are
      // those of cycle 0
      mask_at = (k >= 1) ? (k - 1) % HISTORY : now;
      for (int n = 0; n < CHANNELS; n++) begin
        first[n] = (k >= TO_ALLOCATOR) ? choice_at[(k - TO_ALLOCATOR) % HISTORY][n] : -1;
        for (int m = 0; m < PORTS; m++)
          grantable[n][m] = counted[n][m] > allotted[n][m];
      end
      for (int m = 0; m < PORTS; m++) begin
        int holders = 0;
        for (int n = 0; n < CHANNELS; n++)
          holders += int'(grantable[n][m]);
        if (holders > 1)
          for (int n = 0; n < CHANNELS; n++)
            if (grantable[n][m])
              unresolved[n]++;
      end

      // First pass: an urgent first choice wins, equals go by the port's
      // pointer, which moves past every winner
      for (int m = 0; m < PORTS; m++) begin
        int candidates = 0;
        int urgent     = 0;
        winner[m]        = -1;
        winner_urgent[m] = 1'b0;
        for (int n = 0; n < CHANNELS; n++)
          if (first[n] == m && grantable[n][m]) begin
            candidates++;
            urgent += urgent_at[mask_at][n][m];
          end
        if (candidates == 0)
          continue;
        for (int step = 0; step < CHANNELS && winner[m] < 0; step++) begin
          int n = ((port_pointer[m] < 0) ? 0 : port_pointer[m]) + step;
          n = n % CHANNELS;
          if (first[n] == m && grantable[n][m] && (urgent == 0 || urgent_at[mask_at][n][m]))
            winner[m] = n;
        end
        if ((urgent == 0 && candidates > 1) || urgent > 1)
          for (int n = 0; n < CHANNELS; n++)
            if (first[n] == m && grantable[n][m])
              unresolved[n]++;
        winner_urgent[m] = urgent_at[mask_at][winner[m]][m];
        port_pointer[m]  = (winner[m] + 1) % CHANNELS;
      end

      for (int n = 0; n < CHANNELS; n++) begin
        bit contested = first[n] >= 0 && grantable[n][first[n]];
        lost_at[(k + TO_SCHEDULER) % HISTORY][n] = contested && winner[first[n]] != n
                                                && winner_urgent[first[n]];
        keep_at[(k + TO_SCHEDULER) % HISTORY][n] = contested && winner[first[n]] != n
                                                && !winner_urgent[first[n]];
        grant_at[(k + TO_SCHEDULER) % HISTORY][n] = (contested && winner[first[n]] == n) ? first[n] : -1;
      end

      // Fill pass over the ports that no first choice took: urgent ports
      // first, then ports with positive deficit
      for (int m = 0; m < PORTS; m++)
        taken[m] = winner[m] >= 0;
      for (int n = 0; n < CHANNELS; n++) begin
        waiting[n] = 1'b0;
        if (grant_at[(k + TO_SCHEDULER) % HISTORY][n] < 0)
          for (int m = 0; m < PORTS; m++)
            waiting[n] |= grantable[n][m] && !taken[m];
      end
      for (int n = 0; n < CHANNELS; n++) begin
        int best = -1;
        int rank_best = -1;
        int tied = 0;
        bit crowded = 1'b0;
        if (!waiting[n])
          continue;
        for (int m = 0; m < PORTS; m++) begin
          int rank;
          if (!grantable[n][m] || taken[m])
            continue;
          for (int other = 0; other < CHANNELS; other++)
            crowded |= other != n && waiting[other] && grantable[other][m];
          rank = (urgent_at[mask_at][n][m] ? 2 : 0) + ((k >= 2 && positive_at[(k - 2) % HISTORY][n][m]) ? 1 : 0);
          if (rank > rank_best) begin
            rank_best = rank;
            best = m;
            tied = 1;
          end else if (rank == rank_best) begin
            tied++;
          end
        end
        if (tied > 1 || crowded)
          unresolved[n]++;
        if (best >= 0) begin
          taken[best] = 1'b1;
          grant_at[(k + TO_SCHEDULER) % HISTORY][n] = best;
        end
      end

      for (int n = 0; n < CHANNELS; n++) begin
        grant = grant_at[(k + TO_SCHEDULER) % HISTORY][n];
        if (grant >= 0) begin
          allotted[n][grant]++;
          predicted[n].push_back(grant);
          placed++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Link side
  // ==========================================================================

  always @(posedge core_clk) begin
    beat_t beat;
    logic [2:0] port;

    if (!core_rst_n) begin
      reset_low++;
      since_reset = 0;
    end else begin
      if (reset_low > 0) begin
        for (int n = 0; n < CHANNELS; n++) begin
          for (int m = 0; m < PORTS; m++)
            expected[n][m].delete();
          in_burst[n] = 1'b0;
        end
        for (int m = 0; m < PORTS; m++)
          outstanding[m] = 0;
      end
      reset_low = 0;
      since_reset++;
    end

    for (int n = 0; n < CHANNELS; n++) begin
      if (armed && ch_rvalid[n] && ch_rready[n]) begin
        port          = ch_rside[n][2:0];
        beat.data     = ch_rdata[n];
        beat.id       = ch_rside[n][13:3];
        beat.deadline = ch_rside[n][29:14];
        beat.last     = ch_rside[n][30];
        beat.err      = ch_rside[n][31];
        beat.cycle    = cycle;
        accepted[n]++;

        // The controller model keeps to the link rules
        if (in_burst[n] && (port != burst_port[n] || beat.id != burst_id[n] || beat.deadline != burst_dead[n]))
          report($sformatf("ch%0d_rside: sideband changed inside a burst", n));
        if (!in_burst[n]) begin
          burst_beats[n] = 0;
          burst_port[n]  = port;
          burst_id[n]    = beat.id;
          burst_dead[n]  = beat.deadline;
          burst_due[n]   = cycle + int'($signed(16'(beat.deadline - tb_count)));
        end
        beat.due = burst_due[n];
        if (!in_burst[n] && (burst_due[n] - cycle < -16384 || burst_due[n] - cycle > 32767))
          report($sformatf("ch%0d_rside: deadline 0x%04h outside the window around tb_count 0x%04h", n, beat.deadline, tb_count));
        burst_beats[n]++;
        if (burst_beats[n] > MAX_BURST)
          report($sformatf("ch%0d_rside: burst longer than %0d beats", n, MAX_BURST));
        in_burst[n] = !beat.last;

        expected[n][port].push_back(beat);
        if (order_log)
          logged[n][port].push_back(beat);
      end

      if (armed && core_rst_n && chan_off[n] && ch_rready[n])
        report($sformatf("ch%0d_rready: high while the channel is disabled", n));
      if (armed && reset_low >= RESET_SETTLE && ch_rready[n])
        report($sformatf("ch%0d_rready: high during core reset", n));
    end
  end

  // ==========================================================================
  // Grant hold
  // ==========================================================================

  // A class whose descriptor store is read in every cycle for 256 cycles
  // while a delayed load waits is starved, and the spine then grants no port
  // of that class in that partition for at most HOLD_CYCLES cycles. Seen at
  // the ports, a hold follows a run of at least STARVE_RUN cycles in which
  // the partition delivered a last beat of the class in every cycle. The
  // hold withholds no grant from another class, so a partition with a
  // backlog of a class that cannot be held is granted in every cycle as long
  // as no other partition holds beats for that port, the port is open and
  // its credit count is clear of PORT_CREDIT.
  localparam int STARVE_RUN  = 250;
  localparam int HOLD_CYCLES = 6;

  // Beats of a partition that can be granted and not yet delivered, and the
  // age by which a stored beat is counted by the spine
  localparam int IN_FLIGHT   = 8;
  localparam int STORED_AGE  = 12;
  localparam int SETTLE      = 12;

  function automatic int port_class(input int port);
    return (port < 2) ? 0 : (port < 4) ? 1 : 2;
  endfunction

  function automatic bit may_hold(input int channel, input int class_index);
    return last_run[channel][class_index] >= STARVE_RUN
        || cycle - run_end[channel][class_index] < HOLD_CYCLES;
  endfunction

  // A port of the class with beats in this partition alone that the spine
  // can grant now, or -1
  function automatic int class_backlog(input int channel, input int class_index);
    for (int m = 0; m < PORTS; m++) begin
      bit alone = 1'b1;
      if (port_class(m) != class_index || port_off[m] || !port_open[m])
        continue;
      if (outstanding[m] + IN_FLIGHT >= PORT_CREDIT || expected[channel][m].size() <= IN_FLIGHT)
        continue;
      if (expected[channel][m][IN_FLIGHT].cycle > cycle - STORED_AGE)
        continue;
      for (int n = 0; n < CHANNELS; n++)
        if (n != channel && expected[n][m].size() != 0)
          alone = 1'b0;
      if (alone)
        return m;
    end
    return -1;
  endfunction

  task automatic watch_hold();
    int backlog_port;
    bit busy [CHANNELS];
    bit ended [CHANNELS][3];
    bit checked = armed && core_rst_n && reset_low == 0 && since_reset > SETTLE;
    for (int n = 0; n < CHANNELS; n++) begin
      busy[n] = 1'b0;
      for (int c = 0; c < 3; c++)
        ended[n][c] = 1'b0;
    end
    for (int m = 0; m < PORTS; m++)
      if (armed && m_valid[m]) begin
        busy[int'(m_chan[m])] = 1'b1;
        if (m_last[m])
          ended[int'(m_chan[m])][port_class(m)] = 1'b1;
      end
    for (int n = 0; n < CHANNELS; n++) begin
      for (int c = 0; c < 3; c++) begin
        if (ended[n][c]) begin
          last_run[n][c]++;
        end else begin
          if (last_run[n][c] >= STARVE_RUN)
            run_end[n][c] = cycle;
          last_run[n][c] = 0;
        end
        backlog_port = checked ? class_backlog(n, c) : -1;
        backlog_run[n][c] = (backlog_port >= 0) ? backlog_run[n][c] + 1 : 0;
        if (backlog_run[n][c] > SETTLE)
          hold_judged++;
        if (!busy[n] && backlog_run[n][c] > SETTLE && !may_hold(n, c)) begin
          withheld[n][c]++;
          report($sformatf("m%0d_valid: partition %0d delivered nothing while port %0d of class %0d held beats, which no hold of that class explains",
                           backlog_port, n, backlog_port, c));
        end
      end
    end
  endtask

  // ==========================================================================
  // Master side
  // ==========================================================================

  always @(posedge core_clk) begin
    beat_t beat;
    int channel;
    int latency;

    for (int m = 0; m < PORTS; m++) begin
      if (armed && m_valid[m]) begin
        channel = int'(m_chan[m]);
        if (reset_low >= RESET_SETTLE)
          report($sformatf("m%0d_valid: high during core reset", m));
        if (port_off[m] && core_rst_n)
          report($sformatf("m%0d_valid: beat for a disabled port", m));
        if (expected[channel][m].size() == 0) begin
          report($sformatf("m%0d_valid: beat from channel %0d (id 0x%03h) that no reply holds", m, channel, m_id[m]));
        end else begin
          beat = expected[channel][m].pop_front();
          if (m_data[m] !== beat.data)
            report($sformatf("m%0d_data: 0x%032h, expected 0x%032h (channel %0d)", m, m_data[m], beat.data, channel));
          if (m_id[m] !== beat.id)
            report($sformatf("m%0d_id: 0x%03h, expected 0x%03h (channel %0d)", m, m_id[m], beat.id, channel));
          if (m_last[m] !== beat.last)
            report($sformatf("m%0d_last: %0b, expected %0b (channel %0d, id 0x%03h)", m, m_last[m], beat.last, channel, beat.id));
          if (m_err[m] !== beat.err)
            report($sformatf("m%0d_err: %0b, expected %0b (channel %0d, id 0x%03h)", m, m_err[m], beat.err, channel, beat.id));
          latency = cycle - beat.cycle;
          if (latency < LATENCY)
            report($sformatf("m%0d_valid: beat left %0d cycles after it arrived, sooner than %0d", m, latency, LATENCY));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          last_latency[m] = latency;
        end
        if (order_log) begin
          seen_port[channel].push_back(m);
          seen_cycle[channel].push_back(cycle);
        end
        delivered[m]++;
        delivered_from[channel][m]++;
        total_delivered++;
        outstanding[m]++;
      end

      // A credit that meets a count of 0 is dropped
      if (armed && core_rst_n && m_credit[m] && outstanding[m] > 0)
        outstanding[m]--;
    end

    watch_hold();

    // Time base
    if (armed && core_rst_n && since_reset > 8 && tb_count !== 16'(tb_previous + 1))
      report($sformatf("tb_count: 0x%04h after 0x%04h", tb_count, tb_previous));
    tb_previous = tb_count;
  end

endmodule
