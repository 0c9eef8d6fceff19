// ============================================================================
// chan_sched.sv
// Deficit round robin with urgent override
// ============================================================================

module chan_sched
  import spica_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [PORTS-1:0]             has_beat,
  input  logic [PORTS-1:0]             credit_ok,
  input  logic [PORTS-1:0]             urgent,
  input  logic [PORTS*QUANTUM_W-1:0]   quantum,

  input  logic                         grant_valid,
  input  logic [PORT_W-1:0]            grant_port,
  input  logic                         grant_lost,
  input  logic                         grant_keep,

  output logic                         first_valid,
  output logic [PORT_W-1:0]            first_port,
  output logic [PORTS-1:0]             deficit_positive
);

  // First choices in flight until their grant returns
  localparam int DEFICIT_W = QUANTUM_W + 2;
  localparam int HISTORY   = 4;

  typedef logic signed [DEFICIT_W-1:0] deficit_t;

  logic [PORTS-1:0][QUANTUM_W-1:0] share;
  logic [PORTS/2-1:0][QUANTUM_W-1:0] pair_max;
  logic [QUANTUM_W-1:0]            largest;
  logic [QUANTUM_W-1:0]            low_max;
  logic [QUANTUM_W-1:0]            high_max;
  deficit_t                        floor_level;

  deficit_t [PORTS-1:0]            deficit;
  deficit_t [PORTS-1:0]            charged;
  deficit_t [PORTS-1:0]            arrived;
  deficit_t [PORTS-1:0]            doubled;
  deficit_t [PORTS-1:0]            topped;
  deficit_t [PORTS-1:0]            deficit_next;
  logic [PORT_W-1:0]               pointer;
  logic [PORT_W-1:0]               urgent_pointer;

  logic [HISTORY-1:0]              sent_valid;
  logic [HISTORY-1:0][PORT_W-1:0]  sent_port;

  logic [PORTS-1:0]                eligible;
  logic [PORTS-1:0]                grant_hot;
  logic                            missed;
  logic [PORTS-1:0]                missed_hot;
  logic [PORTS-1:0]                outranked_hot;
  logic [PORTS-1:0]                outranked;
  logic [PORTS-1:0]                aged;
  logic [PORTS-1:0]                stale;
  logic [PORTS-1:0]                outranked_now;
  logic [PORTS-1:0]                pointer_hot;
  logic [PORTS-1:0]                deficit_above;
  logic                            filled;
  logic                            waiting_other;
  logic                            keep_turn;
  logic [PORTS-1:0]                losing;
  logic [PORTS-1:0]                losing_now;
  logic [PORTS-1:0]                holding;
  logic                            new_round;
  logic [PORTS-1:0]                renewed;
  logic                            pass;
  logic                            stay;
  logic                            move;
  logic                            next_found;
  logic [PORTS-1:0]                next_hot;
  logic [PORT_W-1:0]               next_port;
  logic                            urgent_found;
  logic [PORTS-1:0]                urgent_hot;
  logic [PORT_W-1:0]               urgent_port;

  // A quantum of 0 acts as 1
  for (genvar p = 0; p < PORTS; p++) begin : g_share
    assign share[p] = quantum[p*QUANTUM_W +: QUANTUM_W] == '0 ? QUANTUM_W'(1)
                                                              : quantum[p*QUANTUM_W +: QUANTUM_W];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_above
    assign deficit_above[p] = deficit[p] > deficit_t'(0);
  end

  // Largest quantum, two register stages
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS/2; i++)
      pair_max[i] <= share[2*i] > share[2*i+1] ? share[2*i] : share[2*i+1];
  end

  assign low_max  = pair_max[0] > pair_max[1] ? pair_max[0] : pair_max[1];
  assign high_max = pair_max[2] > pair_max[3] ? pair_max[2] : pair_max[3];

  always_ff @(posedge clk) begin
    largest <= low_max > high_max ? low_max : high_max;
  end

  assign floor_level = -deficit_t'({1'b0, largest});

  // Candidates
  assign eligible = has_beat & credit_ok;

  always_comb begin
    grant_hot = '0;
    grant_hot[grant_port] = grant_valid;
  end

  // Deficit charge and refill. A refill is capped at one quantum, except
  // the pointer's arrival at a queue that a new round has refilled since its
  // last arrival, which adds a whole quantum, so that every queue takes as
  // many quanta per round wherever it stands after the losing queues. An
  // arrival in a cycle that starts a new round takes both refills, the
  // round's capped one first.
  for (genvar p = 0; p < PORTS; p++) begin : g_deficit
    assign charged[p] = (grant_hot[p] && deficit[p] > floor_level) ? deficit[p] - deficit_t'(1)
                                                                    : deficit[p];
    assign arrived[p] = charged[p] > deficit_t'(0) ? deficit_t'({1'b0, share[p]})
                                                   : charged[p] + deficit_t'({1'b0, share[p]});
    assign doubled[p] = charged[p] > deficit_t'(0) ? deficit_t'({1'b0, share[p], 1'b0})
                                                   : charged[p] + deficit_t'({1'b0, share[p], 1'b0});
    assign topped[p]  = new_round  ? doubled[p]
                      : renewed[p] ? charged[p] + deficit_t'({1'b0, share[p]})
                      :              arrived[p];
  end

  // A first choice that the spine did not grant passes the pointer on. One
  // lost to an equal keeps its turn, since the port's rotation serves the
  // partition next, but only while the turn costs nothing: the partition was
  // granted another port in that cycle, or no other queue that it could send
  // holds deficit. Otherwise a kept turn on a port shared with a partition
  // that has no other port would starve the rest of this partition's queues.
  assign missed = sent_valid[HISTORY-1]
               && !(grant_valid && grant_port == sent_port[HISTORY-1]);
  assign filled        = grant_valid && grant_port != sent_port[HISTORY-1];
  assign waiting_other = |(has_beat & deficit_above & ~outranked & ~pointer_hot);
  assign keep_turn     = grant_keep && (filled || !waiting_other);
  assign pass   = missed && sent_port[HISTORY-1] == pointer && !keep_turn;
  assign stay   = !pass && eligible[pointer] && deficit[pointer] > deficit_t'(0);

  // Queues whose last first choice another partition's first choice took.
  // The spine's outcome marks them, so a miss on a queue whose last beat or
  // credit was already taken by the partition's own grants marks nothing.
  always_comb begin
    missed_hot = '0;
    missed_hot[sent_port[HISTORY-1]] = missed && grant_lost;
    // Queues lost to an urgent first choice, which a kept turn does not
    // count as sendable
    outranked_hot = '0;
    outranked_hot[sent_port[HISTORY-1]] = missed && grant_lost && !grant_keep;
  end

  assign outranked_now = (outranked | outranked_hot) & ~grant_hot;

  // A losing queue that still holds deficit at a new round is aged, and at
  // the next one, still ungranted, its mark is dropped, so that it holds the
  // round after back until it is served. Without this a queue whose port the
  // fill pass never finds free would wait for good behind a kept turn that
  // every new round refills.
  assign stale = aged & holding & ~outranked_now & ~pointer_hot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      aged <= '0;
    else if (new_round)
      aged <= (aged | (losing_now & holding)) & ~grant_hot & ~(aged & holding);
    else
      aged <= aged & ~grant_hot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      outranked <= '0;
    else
      outranked <= outranked_now;
  end

  always_comb begin
    pointer_hot = '0;
    pointer_hot[pointer] = 1'b1;
  end

  assign losing_now = (losing | missed_hot) & ~grant_hot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      losing <= '0;
    else
      losing <= new_round ? losing_now & ~stale : losing_now;
  end

  // While the pointer rests on a losing queue and only losing queues hold
  // deficit, every queue takes its arrival refill. The fill pass then has
  // positive deficits to follow instead of its rotating order. The refill
  // waits for the pointer to reach the losing queue, so that it never holds
  // the pointer on a queue that the spine grants.
  for (genvar p = 0; p < PORTS; p++) begin : g_holding
    assign holding[p] = eligible[p] && charged[p] > deficit_t'(0);
  end

  assign new_round = holding[pointer] && losing_now[pointer] && !(|(holding & ~losing_now));

  chan_rotate_pick #(
    .WIDTH (PORTS)
  ) u_next (
    .request  (eligible),
    .after    (pointer),
    .pick_hot (next_hot),
    .index    (next_port)
  );

  assign next_found = |next_hot;
  assign move       = !stay && next_found;

  // Urgent queues first, round robin among them
  chan_rotate_pick #(
    .WIDTH (PORTS)
  ) u_urgent (
    .request  (eligible & urgent),
    .after    (urgent_pointer),
    .pick_hot (urgent_hot),
    .index    (urgent_port)
  );

  assign urgent_found = |urgent_hot;

  // Pointers and deficits
  for (genvar p = 0; p < PORTS; p++) begin : g_next
    assign deficit_next[p] = (move && next_hot[p])   ? topped[p]
                           : new_round               ? arrived[p]
                           :                           charged[p];
  end

  // Queues refilled by a new round since the pointer's last arrival. A
  // queue that runs out of beats drops its mark.
  always_ff @(posedge clk) begin
    if (!rst_n)
      renewed <= '0;
    else if (new_round)
      renewed <= has_beat & ~(move ? next_hot : '0);
    else if (move)
      renewed <= renewed & has_beat & ~next_hot;
    else
      renewed <= renewed & has_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer        <= '0;
      urgent_pointer <= '0;
      deficit        <= '0;
    end else begin
      if (move)
        pointer <= next_port;
      if (urgent_found)
        urgent_pointer <= urgent_port;
      deficit <= deficit_next;
    end
  end

  // First choice, its history until the grant comes back, and the mask of
  // positive deficits for the fill pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid      <= 1'b0;
      sent_valid       <= '0;
      deficit_positive <= '0;
    end else begin
      first_valid      <= urgent_found || stay || move;
      sent_valid       <= {sent_valid[HISTORY-2:0], first_valid};
      for (int p = 0; p < PORTS; p++)
        deficit_positive[p] <= deficit_next[p] > deficit_t'(0);
    end
  end

  always_ff @(posedge clk) begin
    if (urgent_found)
      first_port <= urgent_port;
    else if (stay)
      first_port <= pointer;
    else
      first_port <= next_port;
    sent_port <= {sent_port[HISTORY-2:0], first_port};
  end

endmodule
