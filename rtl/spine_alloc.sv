// ============================================================================
// spine_alloc.sv
// Grant allocator: first choices per port, then fill pass
// ============================================================================

module spine_alloc
  import spica_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic [CHANNELS-1:0]             first_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0] first_port,
  input  logic [CHANNELS-1:0][PORTS-1:0]  urgent,
  input  logic [CHANNELS-1:0][PORTS-1:0]  deficit,
  input  logic [CHANNELS-1:0][CLASSES-1:0] hold,
  input  logic [CHANNELS-1:0][PORTS-1:0]  present,
  input  logic [PORTS-1:0]                eligible,
  output logic [CHANNELS-1:0][PORTS-1:0]  grant,
  output logic [PORTS-1:0]                granted,
  output logic [CHANNELS-1:0]             gnt_valid,
  output logic [CHANNELS-1:0][PORT_W-1:0] gnt_port,
  output logic [CHANNELS-1:0]             gnt_lost,
  output logic [CHANNELS-1:0]             gnt_keep
);

  localparam int RANK_W = CHAN_W;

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

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic [CHANNELS-1:0][PORTS-1:0] first_hot;
  logic [CHANNELS-1:0][PORTS-1:0] urgent_q;
  logic [CHANNELS-1:0][PORTS-1:0] deficit_q;
  logic [CHANNELS-1:0][CLASSES-1:0] hold_class_q;

  // No reset: the beat counters hold every grant off during reset.
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < CHANNELS; chan++)
      first_hot[chan] <= first_valid[chan] ? PORTS'(1) << first_port[chan] : '0;
    urgent_q  <= urgent;
    deficit_q <= deficit;
    hold_class_q <= hold;
  end

  // ==========================================================================
  // First pass
  // ==========================================================================

  logic [PORTS-1:0][CHAN_W-1:0]                 pointer;
  logic [CHANNELS-1:0][PORTS-1:0]               grantable;
  logic [PORTS-1:0][CHANNELS-1:0]               candidate;
  logic [PORTS-1:0][CHANNELS-1:0][CHANNELS-1:0] first_before;
  logic [PORTS-1:0][CHANNELS-1:0]               winner;
  logic [PORTS-1:0]                             taken;

  // Partition j goes before partition i on a port when it alone is urgent
  // there, or when both are alike and j comes first from the pointer. A
  // partition that holds the requests of a class takes no grant on that
  // class's ports in either pass; its other ports are granted as before.
  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++)
      for (int port = 0; port < PORTS; port++)
        grantable[chan][port] = present[chan][port] && eligible[port]
                                && !hold_class_q[chan][class_of(PORT_W'(port))];

    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        candidate[port][i] = first_hot[i][port] && grantable[i][port];
        for (int j = 0; j < CHANNELS; j++)
          first_before[port][i][j] = (urgent_q[j][port] && !urgent_q[i][port])
                                     || (urgent_q[j][port] == urgent_q[i][port]
                                         && chan_order(CHAN_W'(j), pointer[port], 1'b0) < chan_order(CHAN_W'(i), pointer[port], 1'b0));
      end

      for (int i = 0; i < CHANNELS; i++)
        winner[port][i] = candidate[port][i] && !(|(candidate[port] & first_before[port][i]));

      taken[port] = |candidate[port];
    end
  end

  // Outcome of a first choice that another partition's first choice took.
  // One lost to an equal keeps its turn, since the port's pointer serves
  // that partition within three more wins; one lost to an urgent first
  // choice passes the turn on, as does a miss for a hold or missing credit.
  logic [PORTS-1:0]    urgent_contest;
  logic [CHANNELS-1:0] lost;
  logic [CHANNELS-1:0] keep;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      urgent_contest[port] = 1'b0;
      for (int chan = 0; chan < CHANNELS; chan++)
        urgent_contest[port] = urgent_contest[port] || (candidate[port][chan] && urgent_q[chan][port]);
    end

    for (int chan = 0; chan < CHANNELS; chan++) begin
      lost[chan] = 1'b0;
      keep[chan] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        lost[chan] = lost[chan] || (candidate[port][chan] && !winner[port][chan]);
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
    // in rotating order
    for (int chan = 0; chan < CHANNELS; chan++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++)
          fill_before[chan][i][j] = (urgent_q[chan][j] && !urgent_q[chan][i])
                                    || (urgent_q[chan][j] == urgent_q[chan][i]
                                        && deficit_q[chan][j] && !deficit_q[chan][i])
                                    || (urgent_q[chan][j] == urgent_q[chan][i]
                                        && deficit_q[chan][j] == deficit_q[chan][i]
                                        && j != i && port_before(turn_token, j, i));
        fill_grant[chan][i] = offer[chan][i] && !(|(offer[chan] & fill_before[chan][i]));
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  always_comb begin
    granted = '0;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      for (int port = 0; port < PORTS; port++)
        grant[chan][port] = winner[port][chan] || fill_grant[chan][port];
      granted = granted | grant[chan];
    end
  end

  // Pointers move past the first-pass winner of their port. The fill turn
  // takes a second step once in each rotation of the turn token, so that it
  // advances by nine in eight cycles and stays out of step with the first
  // pass, repeating with the token only every 32 cycles: otherwise
  // partitions that take a shared port in turn meet the same offers in every
  // rotation, and some free ports are never offered to some of them.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer    <= '0;
      fill_turn  <= '0;
      turn_token <= PORTS'(1);
      gnt_valid  <= '0;
      gnt_lost   <= '0;
      gnt_keep   <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++)
        if (|winner[port])
          pointer[port] <= encode_channel(winner[port]) + 1'b1;
      fill_turn  <= fill_turn + (turn_token[PORTS-1] ? CHAN_W'(2) : CHAN_W'(1));
      turn_token <= {turn_token[PORTS-2:0], turn_token[PORTS-1]};
      for (int chan = 0; chan < CHANNELS; chan++)
        gnt_valid[chan] <= |grant[chan];
      gnt_lost <= lost;
      gnt_keep <= keep;
    end
  end

  // Grant port register; follows the grant, which is empty during reset
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < CHANNELS; chan++)
      gnt_port[chan] <= encode_port(grant[chan]);
  end

endmodule
