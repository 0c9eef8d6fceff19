// ============================================================================
// spine_alloc.sv
// Grant allocator: first choices, fill pass and weighted moves
// ============================================================================

module spine_alloc
  import spica_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic [CHANNELS-1:0]              first_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0]  first_port,
  input  logic [CHANNELS-1:0][PORTS-1:0]   urgent,
  input  logic [CHANNELS-1:0][PORTS-1:0]   deficit,
  input  logic [CHANNELS-1:0][CLASSES-1:0] hold,
  input  logic [CHANNELS-1:0][PORTS-1:0]   present,
  input  logic [CHANNELS-1:0][PORTS-1:0]   spare,
  input  logic [PORTS-1:0]                 eligible,
  input  logic [PORTS-1:0]                 room,
  input  logic [PORTS-1:0][QUANTUM_W-1:0]  quantum,
  output logic [CHANNELS-1:0][PORTS-1:0]   grant,
  output logic [PORTS-1:0]                 granted,
  output logic [CHANNELS-1:0]              gnt_valid,
  output logic [CHANNELS-1:0][PORT_W-1:0]  gnt_port,
  output logic [CHANNELS-1:0]              gnt_lost,
  output logic [CHANNELS-1:0]              gnt_keep
);

  localparam int RANK_W    = CHAN_W;
  localparam int LAG_W     = 3;
  localparam int SERVICE_W = 14;
  localparam int STRIDE_W  = 12;

  // One quantum of service, the spread kept between a partition's flows and
  // the margin of a move off a port that no other partition wants
  localparam logic [SERVICE_W-1:0] UNIT   = SERVICE_W'(2048);
  localparam logic [SERVICE_W-1:0] SPREAD = SERVICE_W'(4096);

  // Stride of the quantum that the registers take at reset, 16
  localparam logic [STRIDE_W-1:0] STRIDE_RESET = STRIDE_W'(128);

  typedef logic [SERVICE_W-1:0]        service_t;
  typedef logic signed [SERVICE_W-1:0] offset_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Position of a partition in the cyclic order that begins at start
  function automatic logic [CHAN_W-1:0] chan_order(
    input logic [CHAN_W-1:0] chan,
    input logic [CHAN_W-1:0] start,
    input bit                descending
  );
    if (descending)
      return start - chan;
    else
      return chan - start;
  endfunction

  // Set bits of request, keeping the first at or after start in cyclic order
  function automatic logic [CHANNELS-1:0] pick_channel(
    input logic [CHANNELS-1:0] request,
    input logic [CHAN_W-1:0]   start,
    input bit                  descending
  );
    logic [CHANNELS-1:0] pick;
    for (int i = 0; i < CHANNELS; i++) begin
      pick[i] = request[i];
      for (int j = 0; j < CHANNELS; j++)
        if (chan_order(CHAN_W'(j), start, descending) < chan_order(CHAN_W'(i), start, descending))
          pick[i] = pick[i] && !request[j];
    end
    return pick;
  endfunction

  // Port j comes before port i in the order that starts at the turn token
  function automatic logic port_before(
    input logic [PORTS-1:0] token,
    input int               j,
    input int               i
  );
    logic ahead;
    ahead = 1'b0;
    for (int step = 1; step < PORTS; step++)
      if (step <= (j - i + PORTS) % PORTS)
        ahead = ahead || token[(i + step) % PORTS];
    return ahead;
  endfunction

  // Set bits before position in the turn order, plus base, modulo 4
  function automatic logic [RANK_W-1:0] rank_port(
    input logic [PORTS-1:0]  bits,
    input int                position,
    input logic [PORTS-1:0]  token,
    input logic [RANK_W-1:0] base
  );
    logic [PORTS-1:0]               ahead;
    logic [PORTS/2-1:0][RANK_W-1:0] pair;
    for (int j = 0; j < PORTS; j++)
      ahead[j] = bits[j] && j != position && port_before(token, j, position);
    for (int i = 0; i < PORTS / 2; i++)
      pair[i] = RANK_W'(ahead[2*i]) + RANK_W'(ahead[2*i+1]);
    return ((pair[0] + pair[1]) + (pair[2] + pair[3])) + base;
  endfunction

  function automatic logic [PORT_W-1:0] encode_port(input logic [PORTS-1:0] hot);
    logic [PORT_W-1:0] index;
    index = '0;
    for (int i = 0; i < PORTS; i++)
      if (hot[i])
        index = index | PORT_W'(i);
    return index;
  endfunction

  function automatic logic [CHAN_W-1:0] encode_channel(input logic [CHANNELS-1:0] hot);
    logic [CHAN_W-1:0] index;
    index = '0;
    for (int i = 0; i < CHANNELS; i++)
      if (hot[i])
        index = index | CHAN_W'(i);
    return index;
  endfunction

  // First set bit at or after start in cyclic order
  function automatic logic [CHANNELS-1:0] rotate_first(
    input logic [CHANNELS-1:0] request,
    input logic [CHAN_W-1:0]   start
  );
    logic [CHANNELS-1:0] pick;
    pick = '0;
    for (int step = CHANNELS - 1; step >= 0; step--)
      if (request[CHAN_W'(step) + start]) begin
        pick = '0;
        pick[CHAN_W'(step) + start] = 1'b1;
      end
    return pick;
  endfunction

  // Lowest set bit
  function automatic logic [PORTS-1:0] lowest_port(input logic [PORTS-1:0] bits);
    return bits & ~(bits - PORTS'(1));
  endfunction

  // ==========================================================================
  // Request register
  // ==========================================================================

  // Grants after the moves, before their output register
  logic [CHANNELS-1:0][PORTS-1:0] settled;
  logic [PORTS-1:0]               settled_ports;

  logic [CHANNELS-1:0][PORTS-1:0]   first_hot;
  logic [CHANNELS-1:0][PORTS-1:0]   urgent_q;
  logic [CHANNELS-1:0][PORTS-1:0]   deficit_q;
  logic [CHANNELS-1:0][CLASSES-1:0] hold_class_q;

  // No reset: the beat counters hold every grant off during reset.
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < CHANNELS; chan++)
      first_hot[chan] <= first_valid[chan] ? PORTS'(1) << first_port[chan] : '0;
    urgent_q     <= urgent;
    deficit_q    <= deficit;
    hold_class_q <= hold;
  end

  // ==========================================================================
  // Service strides
  // ==========================================================================

  // Each grant adds 2048 / quantum to its flow's service, so that flows of
  // one partition are served alike when their service is alike. One divider
  // visits the ports in turn, 14 cycles each, so a new quantum reaches the
  // strides within 112 cycles.
  logic [PORTS-1:0][STRIDE_W-1:0] stride;
  logic [PORT_W-1:0]              divide_port;
  logic [3:0]                     divide_step;
  logic [QUANTUM_W:0]             remainder;
  logic [12:0]                    quotient;
  logic [QUANTUM_W-1:0]           divisor;
  logic [QUANTUM_W:0]             shifted;

  assign divisor = quantum[divide_port] == '0 ? QUANTUM_W'(1) : quantum[divide_port];
  assign shifted = {remainder[QUANTUM_W-1:0], divide_step == 4'd12};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stride      <= {PORTS{STRIDE_RESET}};
      divide_port <= '0;
      divide_step <= 4'd12;
      remainder   <= '0;
      quotient    <= '0;
    end else if (divide_step == 4'd15) begin
      stride[divide_port] <= STRIDE_W'((quotient + 13'd1) >> 1);
      divide_port         <= divide_port + 1'b1;
      divide_step         <= 4'd12;
      remainder           <= '0;
      quotient            <= '0;
    end else begin
      if (shifted >= {1'b0, divisor}) begin
        remainder <= shifted - {1'b0, divisor};
        quotient  <= {quotient[11:0], 1'b1};
      end else begin
        remainder <= shifted;
        quotient  <= {quotient[11:0], 1'b0};
      end
      divide_step <= divide_step == 4'd0 ? 4'd15 : divide_step - 1'b1;
    end
  end

  // ==========================================================================
  // Flow service
  // ==========================================================================

  // Service of each partition's flow to each port, in strides, counted
  // modulo 2^14. A grant adds its stride. In the next cycle every other
  // flow of the partition is lifted to within two quanta of the one served,
  // so the flows of a partition span less than three quanta and compare by
  // their difference.
  service_t [CHANNELS-1:0][PORTS-1:0] service;
  logic [CHANNELS-1:0][PORTS-1:0]     served;
  service_t [CHANNELS-1:0]            floor_level;
  logic [CHANNELS-1:0][PORTS-1:0]     lift;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      served <= '0;
    else
      served <= settled;
  end

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      service_t level;
      level = '0;
      for (int port = 0; port < PORTS; port++)
        if (served[chan][port])
          level = level | service[chan][port];
      floor_level[chan] = level - SPREAD;
      for (int port = 0; port < PORTS; port++)
        lift[chan][port] = |served[chan] && !served[chan][port]
                           && offset_t'(level - service[chan][port]) > offset_t'(SPREAD);
    end
  end

  // Both sums are formed ahead of the grant, which only selects
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      service <= '0;
    else
      for (int chan = 0; chan < CHANNELS; chan++)
        for (int port = 0; port < PORTS; port++) begin
          service_t base;
          base = lift[chan][port] ? floor_level[chan] : service[chan][port];
          service[chan][port] <= settled[chan][port] ? base + service_t'(stride[port]) : base;
        end
  end

  // Flow p less served than flow q, and less than one quantum ahead of it,
  // judged on the service above its six low bits
  localparam int ORDER_LSB = 6;
  localparam int ORDER_W   = SERVICE_W - ORDER_LSB;

  typedef logic signed [ORDER_W-1:0] order_t;

  logic [CHANNELS-1:0][PORTS-1:0][PORTS-1:0] behind;
  logic [CHANNELS-1:0][PORTS-1:0][PORTS-1:0] near;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++)
      for (int p = 0; p < PORTS; p++) begin
        behind[chan][p][p] = 1'b0;
        near[chan][p][p]   = 1'b1;
        for (int q = p + 1; q < PORTS; q++) begin
          order_t gap;
          gap = order_t'(service[chan][p][SERVICE_W-1:ORDER_LSB] - service[chan][q][SERVICE_W-1:ORDER_LSB]);
          behind[chan][p][q] = gap < 0;
          behind[chan][q][p] = gap > 0;
          near[chan][p][q]   = gap < order_t'(UNIT >> ORDER_LSB);
          near[chan][q][p]   = gap > -order_t'(UNIT >> ORDER_LSB);
        end
      end
  end

  // ==========================================================================
  // First pass
  // ==========================================================================

  logic [PORTS-1:0][CHAN_W-1:0]                 pointer;
  logic [PORTS-1:0][CHANNELS-1:0][LAG_W-1:0]    lag;
  logic [CHANNELS-1:0][PORTS-1:0]               grantable;
  logic [CHANNELS-1:0][PORTS-1:0]               pass_q;
  logic [PORTS-1:0]                             held_q;
  logic [PORTS-1:0][CHANNELS-1:0]               candidate;
  logic [PORTS-1:0][CHANNELS-1:0][CHANNELS-1:0] first_before;
  logic [PORTS-1:0][CHANNELS-1:0]               winner;
  logic [PORTS-1:0]                             taken;
  logic [PORTS-1:0]                             contested;

  // Partition j goes before partition i on a port when it alone is urgent
  // there, or when both are alike and j trails further on the port, or
  // trails as far and comes first from the pointer. A partition that holds
  // the requests of a class takes no grant on that class's ports.
  always_comb begin
    // The allocation in stage 2 is in flight: a pair needs a beat and a port
    // a credit beyond its grants
    for (int chan = 0; chan < CHANNELS; chan++)
      for (int port = 0; port < PORTS; port++)
        grantable[chan][port] = (pass_q[chan][port] ? spare[chan][port] : present[chan][port])
                                && (held_q[port] ? room[port] : eligible[port])
                                && !hold_class_q[chan][class_of(PORT_W'(port))];

    for (int port = 0; port < PORTS; port++) begin
      int requests;
      requests = 0;
      for (int i = 0; i < CHANNELS; i++) begin
        candidate[port][i] = first_hot[i][port] && grantable[i][port];
        requests += int'(candidate[port][i]);
        for (int j = 0; j < CHANNELS; j++)
          first_before[port][i][j] = (urgent_q[j][port] && !urgent_q[i][port])
                                     || (urgent_q[j][port] == urgent_q[i][port]
                                         && lag[port][j] > lag[port][i])
                                     || (urgent_q[j][port] == urgent_q[i][port]
                                         && lag[port][j] == lag[port][i]
                                         && chan_order(CHAN_W'(j), pointer[port], 1'b0) < chan_order(CHAN_W'(i), pointer[port], 1'b0));
      end

      for (int i = 0; i < CHANNELS; i++)
        winner[port][i] = candidate[port][i] && !(|(candidate[port] & first_before[port][i]));

      taken[port]     = |candidate[port];
      contested[port] = requests > 1;
    end
  end

  // Outcome of a first choice that could be granted and was not. gnt_lost
  // marks a loss to an urgent first choice, which the partition's scheduler
  // counts as a losing queue. A loss to an equal keeps the turn, since the
  // port serves the partition that trails there first, and so does a first
  // choice that one of the moves below took the partition off.
  logic [PORTS-1:0]    urgent_contest;
  logic [CHANNELS-1:0] chosen;
  logic [CHANNELS-1:0] lost;
  logic [CHANNELS-1:0] keep;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      urgent_contest[port] = 1'b0;
      for (int chan = 0; chan < CHANNELS; chan++)
        urgent_contest[port] = urgent_contest[port] || (candidate[port][chan] && urgent_q[chan][port]);
    end

    for (int chan = 0; chan < CHANNELS; chan++) begin
      chosen[chan] = |(first_hot[chan] & grantable[chan]);
      lost[chan]   = 1'b0;
      keep[chan]   = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        lost[chan] = lost[chan] || (candidate[port][chan] && !winner[port][chan] && urgent_contest[port]);
        keep[chan] = keep[chan] || (candidate[port][chan] && !winner[port][chan] && !urgent_contest[port]);
      end
    end
  end

  // ==========================================================================
  // Fill pass
  // ==========================================================================

  // Free ports are ranked in the turn token's order and waiting partitions
  // from the fill turn. A free port is offered to the waiting partition of
  // its own rank, or else to the nearest waiting one that holds a beat for
  // it, searching up from even ports and down from odd ones. Ranking only the
  // waiting partitions gives each of them a port of its own whenever there
  // are as many free ports that they all hold beats for.
  logic [CHAN_W-1:0]                fill_turn;
  logic [PORTS-1:0]                 turn_token;
  logic [CHANNELS-1:0]              won;
  logic [CHANNELS-1:0]              waiting;
  logic [CHANNELS-1:0][CHAN_W-1:0]  waiting_rank;
  logic [PORTS-1:0]                 free;
  logic [PORTS-1:0][CHAN_W-1:0]     designated;
  logic [PORTS-1:0][CHANNELS-1:0]   offer_ok;
  logic [PORTS-1:0]                 shared;
  logic [CHANNELS-1:0]              exclusive;
  logic [PORTS-1:0][CHANNELS-1:0]   offer_preferred;
  logic [PORTS-1:0][CHANNELS-1:0]   offered;
  logic [CHANNELS-1:0][PORTS-1:0]   offer;
  logic [CHANNELS-1:0][PORTS-1:0][PORTS-1:0] fill_before;
  logic [CHANNELS-1:0][PORTS-1:0]   fill_grant;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      won[chan] = 1'b0;
      for (int port = 0; port < PORTS; port++)
        won[chan] = won[chan] || winner[port][chan];
      waiting[chan] = !won[chan] && |grantable[chan];
    end

    // Waiting partitions in order from the fill turn; ranks beyond the last
    // one fall on the partitions that are not waiting
    for (int rank = 0; rank < CHANNELS; rank++) begin
      int seen;
      seen = 0;
      waiting_rank[rank] = CHAN_W'(rank) + fill_turn;
      for (int step = 0; step < CHANNELS; step++)
        if (waiting[CHAN_W'(step) + fill_turn]) begin
          if (seen == rank)
            waiting_rank[rank] = CHAN_W'(step) + fill_turn;
          seen++;
        end
    end

    for (int port = 0; port < PORTS; port++) begin
      free[port] = 1'b0;
      for (int chan = 0; chan < CHANNELS; chan++)
        free[port] = free[port] || grantable[chan][port];
      free[port] = free[port] && !taken[port];
    end

    // Offers
    for (int port = 0; port < PORTS; port++) begin
      for (int chan = 0; chan < CHANNELS; chan++)
        offer_ok[port][chan] = waiting[chan] && grantable[chan][port] && free[port];
      shared[port] = 1'b0;
      for (int i = 0; i < CHANNELS; i++)
        for (int j = i + 1; j < CHANNELS; j++)
          shared[port] = shared[port] || (offer_ok[port][i] && offer_ok[port][j]);
    end

    // A port that several partitions could take passes over those that have
    // a port of their own, which would otherwise be left unused.
    for (int chan = 0; chan < CHANNELS; chan++) begin
      exclusive[chan] = 1'b0;
      for (int port = 0; port < PORTS; port++)
        exclusive[chan] = exclusive[chan] || (offer_ok[port][chan] && !shared[port]);
    end

    for (int port = 0; port < PORTS; port++) begin
      designated[port] = waiting_rank[rank_port(free, port, turn_token, '0)];
      for (int chan = 0; chan < CHANNELS; chan++)
        offer_preferred[port][chan] = offer_ok[port][chan] && !(shared[port] && exclusive[chan]);
      if (|offer_preferred[port])
        offered[port] = pick_channel(offer_preferred[port], designated[port], port % 2 == 1);
      else
        offered[port] = pick_channel(offer_ok[port], designated[port], port % 2 == 1);
      for (int chan = 0; chan < CHANNELS; chan++)
        offer[chan][port] = offered[port][chan];
    end

    // Acceptance, urgent ports first, then ports with positive deficit, then
    // the least served flow, then in rotating order
    for (int chan = 0; chan < CHANNELS; chan++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++)
          fill_before[chan][i][j] = (urgent_q[chan][j] && !urgent_q[chan][i])
                                    || (urgent_q[chan][j] == urgent_q[chan][i]
                                        && deficit_q[chan][j] && !deficit_q[chan][i])
                                    || (urgent_q[chan][j] == urgent_q[chan][i]
                                        && deficit_q[chan][j] == deficit_q[chan][i]
                                        && behind[chan][j][i])
                                    || (urgent_q[chan][j] == urgent_q[chan][i]
                                        && deficit_q[chan][j] == deficit_q[chan][i]
                                        && !behind[chan][j][i] && !behind[chan][i][j]
                                        && j != i && port_before(turn_token, j, i));
        fill_grant[chan][i] = offer[chan][i] && !(|(offer[chan] & fill_before[chan][i]));
      end
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  // The passes' grants wait a cycle for the moves. The next allocation
  // counts them as taken where they hold a pair's last beat or a port's
  // last credit.
  logic [CHANNELS-1:0][PORTS-1:0] stage_grant;
  logic [PORTS-1:0]               stage_held;
  logic [CHANNELS-1:0][PORTS-1:0] urgent_s;
  logic [CHANNELS-1:0][PORTS-1:0] deficit_s;
  logic [PORTS-1:0]               contested_s;
  logic [CHANNELS-1:0]            chosen_s;
  logic [CHANNELS-1:0]            lost_s;
  logic [CHANNELS-1:0]            keep_s;
  logic [CHANNELS-1:0][PORTS-1:0] first_s;

  always_comb begin
    stage_held = '0;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      for (int port = 0; port < PORTS; port++)
        stage_grant[chan][port] = winner[port][chan] || fill_grant[chan][port];
      stage_held = stage_held | stage_grant[chan];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_q <= '0;
      held_q <= '0;
    end else begin
      pass_q <= stage_grant;
      held_q <= stage_held;
    end
  end

  always_ff @(posedge core_clk) begin
    urgent_s    <= urgent_q;
    deficit_s   <= deficit_q;
    contested_s <= contested;
    chosen_s    <= chosen;
    lost_s      <= lost;
    keep_s      <= keep;
    first_s     <= first_hot;
  end

  // ==========================================================================
  // Moves
  // ==========================================================================

  // At most one move a cycle, in this order: a partition that the passes
  // left without a grant takes a port from a holder that it trails there,
  // the holder moving to an open port; a partition moves from a port that
  // no one contested to an open port that another partition also wants and
  // where its flow is less served; two partitions trade ports where each
  // trails the other. None moves off an urgent grant, and a move onto a
  // pair that the passes did not grant needs a second beat there and a
  // second credit at a port that the passes left open.
  logic [PORTS-1:0][CHANNELS-1:0] present_at;
  logic [CHANNELS-1:0][PORTS-1:0] reachable;
  logic [CHANNELS-1:0]            got;
  logic [CHANNELS-1:0]            movable;
  logic [CHANNELS-1:0][PORTS-1:0] wanted;
  logic [CHANNELS-1:0]            alone_grant;
  logic [CHANNELS-1:0][PORTS-1:0] refuges;
  logic [CHANNELS-1:0][PORTS-1:0] displace_ok;
  logic [CHANNELS-1:0][PORTS-1:0] refuge_of;
  logic [CHANNELS-1:0][PORTS-1:0] take_port;
  logic [CHANNELS-1:0][CHANNELS-1:0] take_holder;
  logic [CHANNELS-1:0][PORTS-1:0] take_refuge;
  logic [CHANNELS-1:0]            wants_port;
  logic [CHANNELS-1:0]            displace_pick;
  logic                           displacing;
  logic [CHANNELS-1:0]            displaced;
  logic [PORTS-1:0]               refuge_hot;
  logic [CHANNELS-1:0]            displace_chans;
  logic [CHANNELS-1:0][PORTS-1:0] steer_ok;
  logic [CHANNELS-1:0][PORTS-1:0] steer_target;
  logic [CHANNELS-1:0]            can_steer;
  logic [CHANNELS-1:0]            steer_pick;
  logic                           steering;
  logic [CHANNELS-1:0][CHANNELS-1:0][PORTS-1:0] trail_over;
  logic [5:0]                     pair_ok;
  logic [5:0][CHANNELS-1:0]       pair_chans;
  logic [5:0]                     trade_pick;
  logic                           trading;
  logic [CHANNELS-1:0]            trade_chans;
  logic [CHANNELS-1:0]            moved;
  logic                           steer_clear;
  logic                           trade_clear;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++)
      for (int port = 0; port < PORTS; port++) begin
        present_at[port][chan] = present[chan][port];
        reachable[chan][port]  = spare[chan][port] && room[port]
                                 && !hold_class_q[chan][class_of(PORT_W'(port))];
      end
    for (int chan = 0; chan < CHANNELS; chan++) begin
      got[chan]     = |pass_q[chan];
      movable[chan] = got[chan] && !(|(pass_q[chan] & (urgent_s[chan] | contested_s)));
      for (int port = 0; port < PORTS; port++)
        wanted[chan][port] = |(present_at[port] & ~(CHANNELS'(1) << chan));
      alone_grant[chan] = !(|(pass_q[chan] & wanted[chan]));
      refuges[chan]     = reachable[chan] & ~held_q;
    end
    for (int a = 0; a < CHANNELS; a++)
      for (int b = 0; b < CHANNELS; b++)
        for (int port = 0; port < PORTS; port++)
          trail_over[a][b][port] = lag[port][a] > lag[port][b];

    // Displacement. Each partition's port, holder and refuge are formed
    // side by side and the pick selects among them.
    for (int chan = 0; chan < CHANNELS; chan++)
      refuge_of[chan] = (|(refuges[chan] & deficit_s[chan])) ? lowest_port(refuges[chan] & deficit_s[chan])
                                                             : lowest_port(refuges[chan]);
    for (int chan = 0; chan < CHANNELS; chan++) begin
      for (int port = 0; port < PORTS; port++) begin
        displace_ok[chan][port] = 1'b0;
        for (int other = 0; other < CHANNELS; other++)
          if (other != chan && pass_q[other][port] && movable[other] && trail_over[chan][other][port]
              && |refuges[other])
            displace_ok[chan][port] = !got[chan] && reachable[chan][port];
      end
      take_port[chan] = lowest_port(displace_ok[chan]);
      take_refuge[chan] = '0;
      for (int other = 0; other < CHANNELS; other++) begin
        take_holder[chan][other] = |(pass_q[other] & take_port[chan]);
        if (take_holder[chan][other])
          take_refuge[chan] = take_refuge[chan] | refuge_of[other];
      end
    end
    for (int chan = 0; chan < CHANNELS; chan++)
      wants_port[chan] = |displace_ok[chan];
    displace_pick = rotate_first(wants_port, fill_turn);
    displacing    = |wants_port;
    displaced     = '0;
    refuge_hot    = '0;
    for (int chan = 0; chan < CHANNELS; chan++)
      if (displace_pick[chan]) begin
        displaced  = displaced | take_holder[chan];
        refuge_hot = refuge_hot | take_refuge[chan];
      end

    // Steering: the open port with the least served flow, where the flow is
    // less served than the present one, or within a quantum of it when the
    // partition trails there and no other partition wants its present port
    for (int chan = 0; chan < CHANNELS; chan++)
      for (int port = 0; port < PORTS; port++)
        steer_ok[chan][port] = movable[chan] && reachable[chan][port] && !held_q[port]
                               && wanted[chan][port]
                               && (|(pass_q[chan] & behind[chan][port])
                                   || (lag[port][chan] != '0 && alone_grant[chan]
                                       && |(pass_q[chan] & near[chan][port])));
    for (int chan = 0; chan < CHANNELS; chan++) begin
      logic [PORTS-1:0] least;
      for (int port = 0; port < PORTS; port++) begin
        least[port] = steer_ok[chan][port];
        for (int q = 0; q < PORTS; q++)
          if (steer_ok[chan][q] && (behind[chan][q][port] || (q < port && !behind[chan][port][q])))
            least[port] = 1'b0;
      end
      steer_target[chan] = lowest_port(least);
      can_steer[chan]    = |steer_target[chan];
    end
    steer_pick = rotate_first(can_steer, fill_turn + 2'd2);
    steering   = |can_steer;

    // Trade
    for (int pair = 0; pair < 6; pair++) begin
      int first;
      int second;
      first  = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
      second = (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;
      pair_ok[pair] = got[first] && got[second]
                      && !(|(pass_q[first] & urgent_s[first])) && !(|(pass_q[second] & urgent_s[second]))
                      && |(pass_q[second] & reachable[first]) && |(pass_q[first] & reachable[second])
                      && |(pass_q[second] & trail_over[first][second]) && |(pass_q[first] & trail_over[second][first]);
      pair_chans[pair] = (CHANNELS'(1) << first) | (CHANNELS'(1) << second);
    end
    trade_pick = '0;
    for (int step = 5; step >= 0; step--)
      if (pair_ok[(step + int'(fill_turn)) % 6]) begin
        trade_pick = '0;
        trade_pick[(step + int'(fill_turn)) % 6] = 1'b1;
      end
    trading     = |pair_ok;
    trade_chans = '0;
    for (int pair = 0; pair < 6; pair++)
      if (trade_pick[pair])
        trade_chans = trade_chans | pair_chans[pair];

    // Each kind picks on its own; a later kind yields where it would touch
    // a partition or a port that an earlier one took
    displace_chans = displacing ? (displace_pick | displaced) : '0;
    steer_clear    = !(|(steer_pick & displace_chans));
    for (int chan = 0; chan < CHANNELS; chan++)
      if (steer_pick[chan] && |(steer_target[chan] & refuge_hot) && displacing)
        steer_clear = 1'b0;
    trade_clear = !(|(trade_chans & displace_chans))
                  && !(steering && steer_clear && |(trade_chans & steer_pick));

    settled = pass_q;
    moved   = '0;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (displacing && displace_pick[chan])
        settled[chan] = take_port[chan];
      if (displacing && displaced[chan]) begin
        settled[chan] = refuge_hot;
        moved[chan]   = 1'b1;
      end
      if (steering && steer_clear && steer_pick[chan]) begin
        settled[chan] = steer_target[chan];
        moved[chan]   = 1'b1;
      end
      if (trading && trade_clear && trade_chans[chan]) begin
        settled[chan] = '0;
        for (int other = 0; other < CHANNELS; other++)
          if (other != chan && trade_chans[other])
            settled[chan] = pass_q[other];
        moved[chan] = 1'b1;
      end
    end

    settled_ports = '0;
    for (int chan = 0; chan < CHANNELS; chan++)
      settled_ports = settled_ports | settled[chan];
    grant   = settled;
    granted = settled_ports;

      end

  // ==========================================================================
  // Port service
  // ==========================================================================

  // Each port counts how far each partition with beats for it trails the
  // partition that the port served most. A grant to a trailing partition
  // closes its gap; a grant to a leader widens the others' gaps, up to 7.
  logic [PORTS-1:0][CHANNELS-1:0][LAG_W-1:0] lag_next;
  logic [PORTS-1:0]                          leader_served;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      leader_served[port] = 1'b0;
      for (int chan = 0; chan < CHANNELS; chan++)
        leader_served[port] = leader_served[port] || (settled[chan][port] && lag[port][chan] == '0);
      for (int chan = 0; chan < CHANNELS; chan++) begin
        lag_next[port][chan] = lag[port][chan];
        if (settled[chan][port] && lag[port][chan] != '0)
          lag_next[port][chan] = lag[port][chan] - 1'b1;
        else if (leader_served[port] && !settled[chan][port] && present[chan][port] && lag[port][chan] != '1)
          lag_next[port][chan] = lag[port][chan] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pointers and outcome
  // ==========================================================================

  // Pointers move past the first-pass winner of their port. The fill turn
  // takes a second step once in each rotation of the turn token, so that it
  // advances by nine in eight cycles and stays out of step with the first
  // pass, repeating with the token only every 32 cycles: otherwise
  // partitions that take a shared port in turn meet the same offers in every
  // rotation, and some free ports are never offered to some of them.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer    <= '0;
      lag        <= '0;
      fill_turn  <= '0;
      turn_token <= PORTS'(1);
      gnt_valid  <= '0;
      gnt_lost   <= '0;
      gnt_keep   <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++)
        if (|winner[port])
          pointer[port] <= encode_channel(winner[port]) + 1'b1;
      lag        <= lag_next;
      fill_turn  <= fill_turn + (turn_token[PORTS-1] ? CHAN_W'(2) : CHAN_W'(1));
      turn_token <= {turn_token[PORTS-2:0], turn_token[PORTS-1]};
      for (int chan = 0; chan < CHANNELS; chan++)
        gnt_valid[chan] <= |settled[chan];
      gnt_lost <= lost_s;
      for (int chan = 0; chan < CHANNELS; chan++)
        gnt_keep[chan] <= (keep_s[chan] || (moved[chan] && chosen_s[chan])) && !lost_s[chan]
                          && !(|(first_s[chan] & settled[chan]));
    end
  end

  // Grant port register; follows the grant, which is empty during reset
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < CHANNELS; chan++)
      gnt_port[chan] <= encode_port(settled[chan]);
  end

endmodule
