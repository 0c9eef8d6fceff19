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
  input  logic [CHANNELS-1:0][PORTS-1:0]  present,
  input  logic [PORTS-1:0]                eligible,
  output logic [CHANNELS-1:0][PORTS-1:0]  grant,
  output logic [PORTS-1:0]                granted,
  output logic [CHANNELS-1:0]             gnt_valid,
  output logic [CHANNELS-1:0][PORT_W-1:0] gnt_port
);

  localparam int RANK_W = 2;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Set bits of request, keeping the first at or after start in cyclic order
  function automatic logic [CHANNELS-1:0] pick_channel(
    input logic [CHANNELS-1:0] request,
    input logic [CHAN_W-1:0]   start
  );
    logic [CHANNELS-1:0] pick;
    for (int i = 0; i < CHANNELS; i++) begin
      pick[i] = request[i];
      for (int j = 0; j < CHANNELS; j++)
        if (CHAN_W'(j - int'(start)) < CHAN_W'(i - int'(start)))
          pick[i] = pick[i] && !request[j];
    end
    return pick;
  endfunction

  function automatic logic [PORTS-1:0] pick_port(
    input logic [PORTS-1:0]  request,
    input logic [PORT_W-1:0] start
  );
    logic [PORTS-1:0] pick;
    for (int i = 0; i < PORTS; i++) begin
      pick[i] = request[i];
      for (int j = 0; j < PORTS; j++)
        if (PORT_W'(j - int'(start)) < PORT_W'(i - int'(start)))
          pick[i] = pick[i] && !request[j];
    end
    return pick;
  endfunction

  // Set bits ahead of position in cyclic order from start, modulo 4
  function automatic logic [RANK_W-1:0] rank_port(
    input logic [PORTS-1:0]  bits,
    input int                position,
    input logic [PORT_W-1:0] start
  );
    logic [PORTS-1:0]             ahead;
    logic [PORTS/2-1:0][RANK_W-1:0] pair;
    for (int j = 0; j < PORTS; j++)
      ahead[j] = bits[j] && PORT_W'(j - int'(start)) < PORT_W'(position - int'(start));
    for (int i = 0; i < PORTS / 2; i++)
      pair[i] = RANK_W'(ahead[2*i]) + RANK_W'(ahead[2*i+1]);
    return (pair[0] + pair[1]) + (pair[2] + pair[3]);
  endfunction

  function automatic logic [RANK_W-1:0] rank_channel(
    input logic [CHANNELS-1:0] bits,
    input int                  position,
    input logic [CHAN_W-1:0]   start
  );
    logic [CHANNELS-1:0] ahead;
    for (int j = 0; j < CHANNELS; j++)
      ahead[j] = bits[j] && CHAN_W'(j - int'(start)) < CHAN_W'(position - int'(start));
    return (RANK_W'(ahead[0]) + RANK_W'(ahead[1])) + (RANK_W'(ahead[2]) + RANK_W'(ahead[3]));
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

  // No reset: the beat counters hold every grant off during reset.
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < CHANNELS; chan++)
      first_hot[chan] <= first_valid[chan] ? PORTS'(1) << first_port[chan] : '0;
    urgent_q <= urgent;
  end

  // ==========================================================================
  // First pass
  // ==========================================================================

  logic [PORTS-1:0][CHAN_W-1:0]   pointer;
  logic [CHANNELS-1:0][PORTS-1:0] grantable;
  logic [PORTS-1:0][CHANNELS-1:0] candidate;
  logic [PORTS-1:0][CHANNELS-1:0] candidate_urgent;
  logic [PORTS-1:0][CHANNELS-1:0] winner;
  logic [PORTS-1:0]               taken;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++)
      grantable[chan] = present[chan] & eligible;

    for (int port = 0; port < PORTS; port++) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        candidate[port][chan]        = first_hot[chan][port] && grantable[chan][port];
        candidate_urgent[port][chan] = candidate[port][chan] && urgent_q[chan][port];
      end

      if (|candidate_urgent[port])
        winner[port] = pick_channel(candidate_urgent[port], pointer[port]);
      else
        winner[port] = pick_channel(candidate[port], pointer[port]);

      taken[port] = |candidate[port];
    end
  end

  // ==========================================================================
  // Fill pass
  // ==========================================================================

  // Free ports and partitions still without a grant are each ranked in an
  // order that rotates every cycle. A free port offers itself to the waiting
  // partition whose rank is nearest at or after its own, among those holding
  // a beat for it, and each partition accepts one offer. With every port
  // grantable the port of rank r always reaches the partition of rank r, so
  // every partition is granted.
  logic [PORT_W-1:0]                           fill_turn;
  logic [CHANNELS-1:0]                         won;
  logic [CHANNELS-1:0]                         waiting;
  logic [PORTS-1:0]                            free;
  logic [PORTS-1:0][RANK_W-1:0]                port_rank;
  logic [CHANNELS-1:0][RANK_W-1:0]             chan_rank;
  logic [PORTS-1:0][CHANNELS-1:0]              offer_ok;
  logic [PORTS-1:0][CHANNELS-1:0][RANK_W-1:0]  distance;
  logic [CHANNELS-1:0][PORTS-1:0]              offer;
  logic [CHANNELS-1:0][PORTS-1:0]              offer_urgent;
  logic [CHANNELS-1:0][PORTS-1:0]              fill_grant;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      won[chan] = 1'b0;
      for (int port = 0; port < PORTS; port++)
        won[chan] = won[chan] || winner[port][chan];
      waiting[chan] = !won[chan] && |grantable[chan];
    end

    for (int port = 0; port < PORTS; port++) begin
      free[port] = 1'b0;
      for (int chan = 0; chan < CHANNELS; chan++)
        free[port] = free[port] || grantable[chan][port];
      free[port] = free[port] && !taken[port];
    end

    // Ranks
    for (int port = 0; port < PORTS; port++)
      port_rank[port] = rank_port(free, port, fill_turn);
    for (int chan = 0; chan < CHANNELS; chan++)
      chan_rank[chan] = rank_channel(waiting, chan, fill_turn[CHAN_W-1:0]);

    // Offers
    for (int port = 0; port < PORTS; port++) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        offer_ok[port][chan] = waiting[chan] && grantable[chan][port] && free[port];
        distance[port][chan] = chan_rank[chan] - port_rank[port];
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        offer[chan][port] = offer_ok[port][chan];
        for (int other = 0; other < CHANNELS; other++)
          if (other != chan)
            offer[chan][port] = offer[chan][port]
                                && !(offer_ok[port][other] && distance[port][other] < distance[port][chan]);
      end
    end

    // Acceptance, urgent ports first
    for (int chan = 0; chan < CHANNELS; chan++) begin
      offer_urgent[chan] = offer[chan] & urgent_q[chan];
      if (|offer_urgent[chan])
        fill_grant[chan] = pick_port(offer_urgent[chan], fill_turn);
      else
        fill_grant[chan] = pick_port(offer[chan], fill_turn);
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

  // Pointers move past the first-pass winner of their port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer   <= '0;
      fill_turn <= '0;
      gnt_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++)
        if (|winner[port])
          pointer[port] <= encode_channel(winner[port]) + 1'b1;
      fill_turn <= fill_turn + 1'b1;
      for (int chan = 0; chan < CHANNELS; chan++)
        gnt_valid[chan] <= |grant[chan];
    end
  end

  // Grant port register; follows the grant, which is empty during reset
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < CHANNELS; chan++)
      gnt_port[chan] <= encode_port(grant[chan]);
  end

endmodule
