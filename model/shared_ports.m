-- ============================================================================
-- shared_ports.m
-- Partition schedulers and spine allocator on shared ports
-- ============================================================================

const
  PARTITIONS  : 2;
  PORTS       : 3;
  QUANTUM_MAX : 4;

  -- Spine allocator:
  --   20  one stage, first pass by urgency and the per-port pointer (2.0)
  --   21  two stages, first pass by urgency, lag and pointer, fill pass
  --       by least-served flow, then displacement, steering and trade
  ALLOCATOR   : 21;

  -- Scheduler rule after a first choice that the spine does not grant:
  --   12  pass the pointer on, mark losing while the queue is eligible (1.2)
  --   13  keep the turn across one miss, pass it on a miss of a queue
  --       already marked losing (release 1.3 attempt A2)
  --   20  keep the turn on gnt_keep while the partition was granted
  --       another port or no other queue that it could send holds
  --       deficit, mark losing on gnt_lost, refill uncapped on the
  --       pointer's arrival after a new round (2.0)
  RELEASE     : 20;

  -- Fill pass: 12 ranks the offers over all partitions and steps the fill
  -- turn by one (release 1.2), 20 ranks them over the waiting partitions
  -- and steps the fill turn by two once in each turn of the token
  FILL_RULE   : 20;

  -- Fill check of release 2.0: every waiting partition is granted when as
  -- many free ports as there are waiting partitions hold beats of all of
  -- them, (1) if no other free port holds beats of only some, (2) always
  FILL_CHECK  : 1;

  -- Fault injection for the must-fail runs of make model (0 is the design)
  --   1  the spine's per-port pointer stays on the first-pass winner
  --   2  gnt_keep also for a first choice lost to an urgent one
  --   3  the turn kept on gnt_keep alone, without aging (the first form
  --      of the 2.0 rule)
  --   4  the turn kept on gnt_keep only while no other queue waits
  --   5  no aging, a losing mark held until the queue is granted
  --   6  allocator 21: the first pass takes the smaller lag first
  --   7  allocator 21: no moves, the passes' grants go out as they are
  --   8  allocator 21: a trade does not yield to a displacement
  FAULT       : 0;

  -- Stages from the first-choice register back to the pick: spine request
  -- register, stage register on allocator 21, grant register and
  -- partition grant register
  HISTORY     : (ALLOCATOR = 21 ? 4 : 3);

  -- Lag saturates at 7 as in the RTL. Service counts in twelfths of a
  -- quantum, so that the stride of every quantum of 1 to 4 is whole, and
  -- compares exactly. The RTL counts 2048 a quantum modulo 2^14, rounds the
  -- stride of a quantum of 3 and compares above the six low bits, and its
  -- strides settle up to 112 cycles after reset, here at once.
  LAG_MAX     : 7;
  UNIT        : 12;
  SPREAD      : 2 * UNIT;

  -- Allocations in a row in which a first choice kept on one port may go
  -- unserved. On allocator 21 each loss to an equal narrows by one the lag
  -- of a partition that trails further or as far, and the pointer settles
  -- equal lags.
  KEEP_LIMIT  : (ALLOCATOR = 21 ? (PARTITIONS - 1) * (LAG_MAX + 1)
                                : PARTITIONS - 1);

  -- settings enumerated at reset, for 2 or 3 partitions and 2 to 4 ports
  PORT_SETS        : (1 << PORTS) - 1;
  QUANTUM_SETTINGS : QUANTUM_MAX * QUANTUM_MAX
                     * (PORTS > 2 ? QUANTUM_MAX : 1)
                     * (PORTS = 4 ? QUANTUM_MAX : 1);
  BACKLOG_SETTINGS : PORT_SETS * PORT_SETS * (PARTITIONS = 3 ? PORT_SETS : 1);

  -- largest wait bound of any setting
  WAIT_MAX    : 2 * QUANTUM_MAX * (PORTS > PARTITIONS ? PORTS : PARTITIONS) + 32;

type
  partition_t : 0..PARTITIONS-1;
  port_t      : 0..PORTS-1;
  quantum_t   : 1..QUANTUM_MAX;
  deficit_t   : -QUANTUM_MAX..2*QUANTUM_MAX;
  port_set_t  : 1..PORT_SETS;
  lag_t       : 0..LAG_MAX;
  move_t      : 0..3;
  service_t   : 0..3*UNIT;

  port_event_t : record
    valid : boolean;
    port  : port_t;
  end;

  grant_t : record
    valid : boolean;
    port  : port_t;
    lost  : boolean;
    keep  : boolean;
  end;

  request_t : record
    first    : port_event_t;
    positive : array [port_t] of boolean;
  end;

  scheduler_t : record
    deficit        : array [port_t] of deficit_t;
    losing         : array [port_t] of boolean;
    outranked      : array [port_t] of boolean;
    aged           : array [port_t] of boolean;
    renewed        : array [port_t] of boolean;
    pointer        : port_t;
    urgent_pointer : port_t;
    sent           : array [0..HISTORY-1] of port_event_t;
  end;

  grants_t : array [partition_t] of grant_t;

  -- grant of the passes and what the moves need of its allocation
  stage_t : record
    grant    : port_event_t;
    first    : port_event_t;
    positive : array [port_t] of boolean;
    chosen   : boolean;
    lost     : boolean;
    keep     : boolean;
  end;

  marks_t : record
    charged   : array [port_t] of deficit_t;
    losing    : array [port_t] of boolean;
    outranked : array [port_t] of boolean;
    holding   : array [port_t] of boolean;
    aged      : array [port_t] of boolean;
    stale     : array [port_t] of boolean;
    new_round : boolean;
  end;

var
  -- slice settings, fixed from reset
  quantum       : array [port_t] of quantum_t;
  backlog       : array [partition_t] of array [port_t] of boolean;
  urgent        : array [partition_t] of array [port_t] of boolean;

  -- partitions
  scheduler     : array [partition_t] of scheduler_t;
  request_out   : array [partition_t] of request_t;
  grant_in      : array [partition_t] of grant_t;

  -- spine
  counted       : array [partition_t] of array [port_t] of boolean;
  request       : array [partition_t] of request_t;
  first_pointer : array [port_t] of partition_t;
  turn_token    : port_t;
  fill_turn     : partition_t;
  grant_out     : grants_t;

  -- spine, allocator 21
  lag           : array [port_t] of array [partition_t] of lag_t;
  service       : array [partition_t] of array [port_t] of service_t;
  stage         : array [partition_t] of stage_t;
  contested     : array [port_t] of boolean;

  -- move of the last allocation, for the covers: 1 displaced, 2 steered,
  -- 3 traded
  moved_out     : array [partition_t] of move_t;

  -- checks
  last_first    : array [partition_t] of port_event_t;
  prior_first   : array [partition_t] of port_event_t;
  denied        : array [partition_t] of 0..KEEP_LIMIT;
  waited        : array [partition_t] of array [port_t] of 0..WAIT_MAX;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_event(var event : port_event_t);
begin
  event.valid := false;
  undefine event.port;
end;

procedure clear_grant(var grant : grant_t);
begin
  grant.valid := false;
  undefine grant.port;
  grant.lost := false;
  grant.keep := false;
end;

procedure clear_request(var out : request_t);
begin
  clear_event(out.first);
  for m : port_t do
    out.positive[m] := false;
  end;
end;

function largest() : quantum_t;
var
  top : quantum_t;
begin
  top := 1;
  for m : port_t do
    if quantum[m] > top then
      top := quantum[m];
    end;
  end;
  return top;
end;

function granted_port(granted : grants_t; m : port_t) : boolean;
begin
  return exists p : partition_t do granted[p].valid & granted[p].port = m end;
end;

function sharers(m : port_t) : 0..PARTITIONS;
var
  count : 0..PARTITIONS;
begin
  count := 0;
  for p : partition_t do
    if counted[p][m] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- An urgent stream takes its port and its partition in every cycle, so
-- the other queues of both wait for good within the rules.
function served(p : partition_t; m : port_t) : boolean;
begin
  return backlog[p][m] &
         !exists q : partition_t do
            exists n : port_t do urgent[q][n] & (q = p) != (n = m) end
          end;
end;

-- A queue may wait 2 x quantum / rate + 32 cycles. Max-min division gives
-- every flow at least its quantum over the largest sum of quanta at one
-- partition or port, so this bound is never below the one of its rate.
function wait_bound() : 0..WAIT_MAX;
var
  weight : 0..QUANTUM_MAX * PARTITIONS * PORTS;
  most   : 0..QUANTUM_MAX * PARTITIONS * PORTS;
begin
  most := 0;
  for p : partition_t do
    weight := 0;
    for m : port_t do
      if served(p, m) then
        weight := weight + quantum[m];
      end;
    end;
    if weight > most then
      most := weight;
    end;
  end;
  for m : port_t do
    weight := 0;
    for p : partition_t do
      if served(p, m) then
        weight := weight + quantum[m];
      end;
    end;
    if weight > most then
      most := weight;
    end;
  end;
  return 2 * most + 32;
end;

-- Port j comes before port i in the order that starts at the turn token
function port_before(j : port_t; i : port_t) : boolean;
var
  token_step : 0..PORTS-1;
begin
  token_step := (turn_token - i + PORTS) % PORTS;
  return j != i & token_step >= 1 & token_step <= (j - i + PORTS) % PORTS;
end;

-- First partition of a set in cyclic order from start, PARTITIONS if none
function pick_partition(offer : array [partition_t] of boolean;
                        start : partition_t;
                        descending : boolean) : 0..PARTITIONS;
var
  c : partition_t;
begin
  for k : 0..PARTITIONS-1 do
    if descending then
      c := (start - k + PARTITIONS) % PARTITIONS;
    else
      c := (start + k) % PARTITIONS;
    end;
    if offer[c] then
      return c;
    end;
  end;
  return PARTITIONS;
end;

-- ============================================================================
-- Spine allocation
-- ============================================================================

-- Every queue that is backlogged has credit and no class is held, so a port
-- is grantable for a partition once its beats are counted.
procedure allocate(var granted : grants_t;
                   var contest_out : array [port_t] of boolean;
                   var chosen : array [partition_t] of boolean);
var
  candidate   : array [port_t] of array [partition_t] of boolean;
  winner      : array [port_t] of 0..PARTITIONS;
  contest     : array [port_t] of boolean;
  c           : partition_t;
  waiting     : array [partition_t] of boolean;
  waiting_rank: array [partition_t] of partition_t;
  seen        : 0..PARTITIONS;
  free        : array [port_t] of boolean;
  offer_ok    : array [port_t] of array [partition_t] of boolean;
  preferred   : array [port_t] of array [partition_t] of boolean;
  shared      : array [port_t] of boolean;
  exclusive   : array [partition_t] of boolean;
  rank        : 0..PORTS;
  designated  : partition_t;
  offered     : array [port_t] of 0..PARTITIONS;
  best        : 0..PORTS;
  before      : boolean;
  waiting_count : 0..PARTITIONS;
  common_count  : 0..PORTS;
  partial       : boolean;
  requests      : 0..PARTITIONS;
begin
  for p : partition_t do
    clear_grant(granted[p]);
    chosen[p] := request[p].first.valid & counted[p][request[p].first.port];
  end;

  -- first pass, urgent first, on allocator 21 then the larger lag, then
  -- round robin from the port's pointer
  for m : port_t do
    winner[m] := PARTITIONS;
    contest[m] := false;
    requests := 0;
    for p : partition_t do
      candidate[m][p] := request[p].first.valid & request[p].first.port = m &
                         counted[p][m];
      if candidate[m][p] then
        requests := requests + 1;
      end;
      if candidate[m][p] & urgent[p][m] then
        contest[m] := true;
      end;
    end;
    contest_out[m] := requests > 1;
    for k : 0..PARTITIONS-1 do
      c := (first_pointer[m] + k) % PARTITIONS;
      if candidate[m][c] & (urgent[c][m] | !contest[m]) then
        if winner[m] = PARTITIONS then
          winner[m] := c;
        elsif ALLOCATOR = 21 & FAULT != 6 & lag[m][c] > lag[m][winner[m]] then
          winner[m] := c;
        elsif ALLOCATOR = 21 & FAULT = 6 & lag[m][c] < lag[m][winner[m]] then
          winner[m] := c;
        end;
      end;
    end;
    if winner[m] != PARTITIONS then
      granted[winner[m]].valid := true;
      granted[winner[m]].port := m;
    end;
  end;

  -- outcome of each first choice
  for m : port_t do
    for p : partition_t do
      if candidate[m][p] & winner[m] != p then
        if ALLOCATOR = 21 then
          granted[p].lost := contest[m];
          granted[p].keep := !contest[m];
        else
          granted[p].lost := true;
          granted[p].keep := !contest[m] | FAULT = 2;
        end;
      end;
    end;
  end;

  -- waiting partitions, ranked from the fill turn
  for p : partition_t do
    waiting[p] := !granted[p].valid & exists m : port_t do counted[p][m] end;
  end;
  for r : partition_t do
    waiting_rank[r] := (r + fill_turn) % PARTITIONS;
    seen := 0;
    for step : partition_t do
      c := (step + fill_turn) % PARTITIONS;
      if waiting[c] then
        if seen = r then
          waiting_rank[r] := c;
        end;
        seen := seen + 1;
      end;
    end;
  end;

  -- offers
  for m : port_t do
    free[m] := winner[m] = PARTITIONS &
               exists p : partition_t do counted[p][m] end;
    for p : partition_t do
      offer_ok[m][p] := waiting[p] & counted[p][m] & free[m];
    end;
    shared[m] := exists i : partition_t do
                   exists j : partition_t do
                     i != j & offer_ok[m][i] & offer_ok[m][j]
                   end
                 end;
  end;
  for p : partition_t do
    exclusive[p] := exists m : port_t do offer_ok[m][p] & !shared[m] end;
  end;
  for m : port_t do
    rank := 0;
    for j : port_t do
      if free[j] & port_before(j, m) then
        rank := rank + 1;
      end;
    end;
    if FILL_RULE = 20 then
      designated := waiting_rank[rank % PARTITIONS];
    else
      designated := (rank + fill_turn) % PARTITIONS;
    end;
    for p : partition_t do
      preferred[m][p] := offer_ok[m][p] & !(shared[m] & exclusive[p]);
    end;
    if exists p : partition_t do preferred[m][p] end then
      offered[m] := pick_partition(preferred[m], designated, m % 2 = 1);
    else
      offered[m] := pick_partition(offer_ok[m], designated, m % 2 = 1);
    end;
  end;

  -- acceptance, urgent ports first, then positive deficit, on allocator 21
  -- then the least-served flow, then token order
  for p : partition_t do
    best := PORTS;
    for m : port_t do
      if offered[m] = p then
        if best = PORTS then
          best := m;
        else
          if urgent[p][m] != urgent[p][best] then
            before := urgent[p][m];
          elsif request[p].positive[m] != request[p].positive[best] then
            before := request[p].positive[m];
          elsif ALLOCATOR = 21 & service[p][m] != service[p][best] then
            before := service[p][m] < service[p][best];
          else
            before := port_before(m, best);
          end;
          if before then
            best := m;
          end;
        end;
      end;
    end;
    if best != PORTS then
      granted[p].valid := true;
      granted[p].port := best;
    end;
  end;

  -- fill checks
  waiting_count := 0;
  for p : partition_t do
    if waiting[p] then
      waiting_count := waiting_count + 1;
    end;
  end;
  common_count := 0;
  partial := false;
  for m : port_t do
    if free[m] then
      if forall p : partition_t do !waiting[p] | counted[p][m] end then
        common_count := common_count + 1;
      else
        partial := true;
      end;
    end;
  end;
  if RELEASE = 20 & waiting_count > 0 & common_count >= waiting_count &
     (FILL_CHECK = 2 | !partial) then
    for p : partition_t do
      if waiting[p] & !granted[p].valid then
        error "waiting partition left without a port";
      end;
    end;
  end;

  -- The offers are maximal between two partitions.
  if PARTITIONS = 2 then
    for p : partition_t do
      for m : port_t do
        if counted[p][m] & !granted[p].valid & !granted_port(granted, m) then
          error "grantable pair left idle";
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Moves, allocator 21
-- ============================================================================

-- Backlogs never drain and masters return credits at once, so a pair that
-- the passes granted always has a second beat and its port a second credit.
-- Every counted pair is reachable, and the next first pass never counts a
-- port that the stage holds as taken.
function grant_port(grant : port_event_t; m : port_t) : boolean;
begin
  return grant.valid & grant.port = m;
end;

-- flow of port a less served than flow of port b
function behind(p : partition_t; a : port_t; b : port_t) : boolean;
begin
  return service[p][a] < service[p][b];
end;

-- flow of port a less than one quantum ahead of flow of port b
function near(p : partition_t; a : port_t; b : port_t) : boolean;
begin
  return service[p][a] < service[p][b] + UNIT;
end;

-- first set port, PORTS if none
function lowest(bits : array [port_t] of boolean) : 0..PORTS;
begin
  for m : port_t do
    if bits[m] then
      return m;
    end;
  end;
  return PORTS;
end;

procedure settle(var settled : grants_t; var moved : array [partition_t] of move_t);
var
  held         : array [port_t] of boolean;
  got          : array [partition_t] of boolean;
  movable      : array [partition_t] of boolean;
  alone        : array [partition_t] of boolean;
  refuge       : array [partition_t] of array [port_t] of boolean;
  open_deficit : array [port_t] of boolean;
  displace_ok  : array [partition_t] of array [port_t] of boolean;
  displacing   : boolean;
  displacer    : partition_t;
  displaced_port : 0..PORTS;
  displaced    : array [partition_t] of boolean;
  refuge_port  : 0..PORTS;
  steer_ok     : array [partition_t] of array [port_t] of boolean;
  steer_target : array [partition_t] of 0..PORTS;
  least        : boolean;
  steering     : boolean;
  steered      : partition_t;
  trading      : boolean;
  trade_first  : partition_t;
  trade_second : partition_t;
  pair         : 0..PARTITIONS * (PARTITIONS - 1) / 2;
  pair_first   : partition_t;
  pair_second  : partition_t;
  index        : 0..PARTITIONS * (PARTITIONS - 1) / 2;
  c            : partition_t;
  port_a       : port_t;
  port_b       : port_t;
  steer_clear  : boolean;
  trade_clear  : boolean;
begin
  for p : partition_t do
    clear_grant(settled[p]);
    settled[p].valid := stage[p].grant.valid;
    if stage[p].grant.valid then
      settled[p].port := stage[p].grant.port;
    end;
    moved[p] := 0;
  end;

  -- holders
  for m : port_t do
    held[m] := exists p : partition_t do grant_port(stage[p].grant, m) end;
  end;
  for p : partition_t do
    got[p] := stage[p].grant.valid;
    movable[p] := got[p];
    alone[p] := true;
    if got[p] then
      movable[p] := !urgent[p][stage[p].grant.port] & !contested[stage[p].grant.port];
      alone[p] := !exists q : partition_t do
                     q != p & counted[q][stage[p].grant.port]
                   end;
    end;
    for m : port_t do
      refuge[p][m] := counted[p][m] & !held[m];
    end;
  end;

  -- displacement
  for p : partition_t do
    for m : port_t do
      displace_ok[p][m] := !got[p] & counted[p][m] &
                           exists o : partition_t do
                             o != p & grant_port(stage[o].grant, m) & movable[o] &
                             lag[m][p] > lag[m][o] &
                             exists n : port_t do refuge[o][n] end
                           end;
    end;
  end;
  displacing := false;
  displacer := fill_turn;
  for step : partition_t do
    c := (fill_turn + step) % PARTITIONS;
    if !displacing & exists m : port_t do displace_ok[c][m] end then
      displacing := true;
      displacer := c;
    end;
  end;
  displaced_port := PORTS;
  refuge_port := PORTS;
  for p : partition_t do
    displaced[p] := false;
  end;
  if displacing then
    displaced_port := lowest(displace_ok[displacer]);
    for p : partition_t do
      displaced[p] := grant_port(stage[p].grant, displaced_port);
      if displaced[p] then
        for m : port_t do
          open_deficit[m] := refuge[p][m] & stage[p].positive[m];
        end;
        if exists m : port_t do open_deficit[m] end then
          refuge_port := lowest(open_deficit);
        else
          refuge_port := lowest(refuge[p]);
        end;
      end;
    end;
  end;

  -- steering
  for p : partition_t do
    for m : port_t do
      steer_ok[p][m] := movable[p] & counted[p][m] & !held[m] &
                        exists q : partition_t do q != p & counted[q][m] end;
      if steer_ok[p][m] then
        steer_ok[p][m] := behind(p, m, stage[p].grant.port) |
                          (lag[m][p] != 0 & alone[p] &
                           near(p, m, stage[p].grant.port));
      end;
    end;
  end;
  for p : partition_t do
    steer_target[p] := PORTS;
    for m : port_t do
      if steer_ok[p][m] then
        least := true;
        for n : port_t do
          if steer_ok[p][n] & (behind(p, n, m) | (n < m & !behind(p, m, n))) then
            least := false;
          end;
        end;
        if least & steer_target[p] = PORTS then
          steer_target[p] := m;
        end;
      end;
    end;
  end;
  steering := false;
  steered := fill_turn;
  for step : partition_t do
    c := (fill_turn + 2 + step) % PARTITIONS;
    if !steering & steer_target[c] != PORTS then
      steering := true;
      steered := c;
    end;
  end;

  -- trade, pairs in order from the fill turn
  trading := false;
  trade_first := 0;
  trade_second := 0;
  for step : 0..PARTITIONS * (PARTITIONS - 1) / 2 - 1 do
    pair := (step + fill_turn) % (PARTITIONS * (PARTITIONS - 1) / 2);
    index := 0;
    pair_first := 0;
    pair_second := 0;
    for a : partition_t do
      for b : partition_t do
        if a < b then
          if index = pair then
            pair_first := a;
            pair_second := b;
          end;
          index := index + 1;
        end;
      end;
    end;
    if !trading & got[pair_first] & got[pair_second] then
      port_a := stage[pair_first].grant.port;
      port_b := stage[pair_second].grant.port;
      if !urgent[pair_first][port_a] & !urgent[pair_second][port_b] &
         counted[pair_first][port_b] & counted[pair_second][port_a] &
         lag[port_b][pair_first] > lag[port_b][pair_second] &
         lag[port_a][pair_second] > lag[port_a][pair_first] then
        trading := true;
        trade_first := pair_first;
        trade_second := pair_second;
      end;
    end;
  end;

  -- Each kind picks on its own, and a later kind yields where it would
  -- touch a partition or a port that an earlier one took.
  steer_clear := !displacing |
                 (steered != displacer & !displaced[steered] &
                  steer_target[steered] != refuge_port);
  trade_clear := (!displacing | FAULT = 8 |
                  (trade_first != displacer & trade_second != displacer &
                   !displaced[trade_first] & !displaced[trade_second])) &
                 (!steering | !steer_clear |
                  (trade_first != steered & trade_second != steered));

  if FAULT = 7 then
    displacing := false;
    steering := false;
    trading := false;
  end;
  if displacing then
    for p : partition_t do
      if displaced[p] then
        settled[p].port := refuge_port;
        moved[p] := 1;
      end;
    end;
    settled[displacer].valid := true;
    settled[displacer].port := displaced_port;
  end;
  if steering & steer_clear then
    settled[steered].port := steer_target[steered];
    moved[steered] := 2;
  end;
  if trading & trade_clear then
    settled[trade_first].port := stage[trade_second].grant.port;
    settled[trade_second].port := stage[trade_first].grant.port;
    moved[trade_first] := 3;
    moved[trade_second] := 3;
  end;

  -- outcome of each first choice
  for p : partition_t do
    settled[p].lost := stage[p].lost;
    settled[p].keep := (stage[p].keep | (moved[p] != 0 & stage[p].chosen)) &
                       !stage[p].lost &
                       !(stage[p].first.valid & settled[p].valid &
                         settled[p].port = stage[p].first.port);
  end;
end;

-- ============================================================================
-- Partition pick
-- ============================================================================

-- First eligible queue after a pointer in cyclic order, PORTS if none
function next_port(p : partition_t; after : port_t; only_urgent : boolean) : 0..PORTS;
var
  m : port_t;
begin
  for k : 1..PORTS do
    m := (after + k) % PORTS;
    if backlog[p][m] & (!only_urgent | urgent[p][m]) then
      return m;
    end;
  end;
  return PORTS;
end;

-- first choice not granted
function missed(p : partition_t) : boolean;
var
  sent : port_event_t;
begin
  sent := scheduler[p].sent[HISTORY-1];
  return sent.valid & !(grant_in[p].valid & grant_in[p].port = sent.port);
end;

-- another queue that the partition could send holds deficit
function other_waits(p : partition_t) : boolean;
begin
  return exists m : port_t do
           m != scheduler[p].pointer & backlog[p][m] &
           scheduler[p].deficit[m] > 0 & !scheduler[p].outranked[m]
         end;
end;

-- granted another port than the first choice
function filled(p : partition_t) : boolean;
begin
  return grant_in[p].valid & scheduler[p].sent[HISTORY-1].valid &
         grant_in[p].port != scheduler[p].sent[HISTORY-1].port;
end;

-- kept turn of release 2.0
function turn_kept(p : partition_t) : boolean;
begin
  if FAULT = 3 then
    return grant_in[p].keep;
  elsif FAULT = 4 then
    return grant_in[p].keep & !other_waits(p);
  end;
  return grant_in[p].keep & (filled(p) | !other_waits(p));
end;

-- a missed turn on the pointer's queue that the rule of 2.0 decides
function turn_missed(p : partition_t) : boolean;
begin
  return missed(p) &
         scheduler[p].sent[HISTORY-1].port = scheduler[p].pointer &
         grant_in[p].keep;
end;

-- Marks after the grant and the outcome of this cycle. Outranked marks and
-- aging are kept on release 2.0 alone, so that they do not split the states
-- of the others.
function marks(p : partition_t) : marks_t;
var
  out     : marks_t;
  hot     : boolean;
  marked  : boolean;
  sent    : port_event_t;
  pointer : port_t;
  aging   : boolean;
begin
  pointer := scheduler[p].pointer;
  sent := scheduler[p].sent[HISTORY-1];
  aging := RELEASE = 20 & FAULT != 3 & FAULT != 5;

  -- charge, losing and outranked marks
  for m : port_t do
    hot := grant_in[p].valid & grant_in[p].port = m;
    out.charged[m] := scheduler[p].deficit[m];
    if hot & out.charged[m] > -largest() then
      out.charged[m] := out.charged[m] - 1;
    end;
    marked := missed(p) & sent.port = m;
    if RELEASE = 20 then
      marked := marked & grant_in[p].lost;
    else
      marked := marked & backlog[p][m];
    end;
    out.losing[m] := (scheduler[p].losing[m] | marked) & !hot;
    out.outranked[m] := RELEASE = 20 &
                        (scheduler[p].outranked[m] |
                         (marked & !grant_in[p].keep)) &
                        !hot;
    out.holding[m] := backlog[p][m] & out.charged[m] > 0;
  end;

  -- new round
  out.new_round := out.holding[pointer] & out.losing[pointer] &
                   !exists m : port_t do out.holding[m] & !out.losing[m] end;

  -- A losing queue that holds deficit at a new round is aged, and at the
  -- next new round, still ungranted, it loses its mark. The pointer's queue
  -- and an outranked one keep the mark and lose only the age.
  for m : port_t do
    hot := grant_in[p].valid & grant_in[p].port = m;
    out.stale[m] := aging & out.new_round & scheduler[p].aged[m] &
                    out.holding[m] & !out.outranked[m] & m != pointer;
    if !aging then
      out.aged[m] := false;
    elsif out.new_round then
      out.aged[m] := (scheduler[p].aged[m] |
                      (out.losing[m] & out.holding[m])) &
                     !hot & !(scheduler[p].aged[m] & out.holding[m]);
    else
      out.aged[m] := scheduler[p].aged[m] & !hot;
    end;
  end;
  return out;
end;

-- a losing mark that aging drops in this cycle
function mark_dropped(p : partition_t) : boolean;
var
  view : marks_t;
begin
  view := marks(p);
  return exists m : port_t do view.stale[m] end;
end;

procedure pick(p : partition_t; var out : request_t);
var
  view       : marks_t;
  arrived    : array [port_t] of deficit_t;
  pass       : boolean;
  stay       : boolean;
  next       : 0..PORTS;
  urgent_next: 0..PORTS;
  pointer    : port_t;
  sent       : port_event_t;
begin
  pointer := scheduler[p].pointer;
  sent := scheduler[p].sent[HISTORY-1];
  view := marks(p);

  -- refill
  for m : port_t do
    if view.charged[m] > 0 then
      arrived[m] := quantum[m];
    else
      arrived[m] := view.charged[m] + quantum[m];
    end;
  end;

  -- missed first choice
  pass := missed(p) & sent.port = pointer;
  if RELEASE = 13 then
    pass := pass & scheduler[p].losing[pointer];
  elsif RELEASE = 20 then
    pass := pass & !turn_kept(p);
  end;
  stay := !pass & backlog[p][pointer] & scheduler[p].deficit[pointer] > 0;

  -- pointers, deficits and the first choice, urgent queues first
  next := next_port(p, pointer, false);
  urgent_next := next_port(p, scheduler[p].urgent_pointer, true);
  clear_request(out);
  if urgent_next != PORTS then
    out.first.valid := true;
    out.first.port := urgent_next;
    scheduler[p].urgent_pointer := urgent_next;
  elsif stay then
    out.first.valid := true;
    out.first.port := pointer;
  elsif next != PORTS then
    out.first.valid := true;
    out.first.port := next;
  end;
  if !stay & next != PORTS then
    scheduler[p].pointer := next;
  end;
  for m : port_t do
    if view.new_round & !stay & next = m & RELEASE = 20 then
      scheduler[p].deficit[m] := arrived[m] + quantum[m];
    elsif view.new_round then
      scheduler[p].deficit[m] := arrived[m];
    elsif !stay & next = m & scheduler[p].renewed[m] then
      scheduler[p].deficit[m] := view.charged[m] + quantum[m];
    elsif !stay & next = m then
      scheduler[p].deficit[m] := arrived[m];
    else
      scheduler[p].deficit[m] := view.charged[m];
    end;
    out.positive[m] := scheduler[p].deficit[m] > 0;
    scheduler[p].losing[m] := view.losing[m] & !view.stale[m];
  end;
  scheduler[p].outranked := view.outranked;
  scheduler[p].aged := view.aged;

  -- Renewed marks, release 2.0 alone. Queues never drain here, so the drop
  -- of a mark on a queue without beats is not modeled.
  for m : port_t do
    if view.new_round then
      scheduler[p].renewed[m] := RELEASE = 20 & backlog[p][m] & !(!stay & next = m);
    elsif !stay & next = m then
      scheduler[p].renewed[m] := false;
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- Every partition takes the same quanta and is backlogged from reset on its
-- own set of ports, which never drains. Masters return credits at once. A
-- stream, when chosen, makes one backlogged queue of partition 0 urgent for
-- good. A queue that drains and refills, or a credit stall, lets the pick
-- and the allocator see different eligibility for a cycle, and the port can
-- then idle within the rules.
ruleset quanta : 0..QUANTUM_SETTINGS-1; backlogs : 0..BACKLOG_SETTINGS-1;
        stream : 0..PORTS do

  startstate "core reset"
  var
    rest : 0..QUANTUM_SETTINGS*BACKLOG_SETTINGS;
    set  : port_set_t;
  begin
    rest := quanta;
    for m : port_t do
      quantum[m] := rest % QUANTUM_MAX + 1;
      rest := rest / QUANTUM_MAX;
      first_pointer[m] := 0;
    end;

    rest := backlogs;
    for p : partition_t do
      set := rest % PORT_SETS + 1;
      rest := rest / PORT_SETS;
      for m : port_t do
        backlog[p][m] := (set / (1 << m)) % 2 = 1;
        urgent[p][m] := p = 0 & stream = m + 1 & backlog[p][m];
        counted[p][m] := false;
        scheduler[p].deficit[m] := 0;
        scheduler[p].losing[m] := false;
        scheduler[p].outranked[m] := false;
        scheduler[p].aged[m] := false;
        scheduler[p].renewed[m] := false;
      end;
      scheduler[p].pointer := 0;
      scheduler[p].urgent_pointer := 0;
      for i : 0..HISTORY-1 do
        clear_event(scheduler[p].sent[i]);
      end;
      clear_request(request_out[p]);
      clear_request(request[p]);
      clear_event(last_first[p]);
      clear_grant(grant_in[p]);
      clear_grant(grant_out[p]);
      denied[p] := 0;
      for m : port_t do
        waited[p][m] := 0;
      end;
    end;

    for m : port_t do
      contested[m] := false;
      for p : partition_t do
        lag[m][p] := 0;
        service[p][m] := 0;
      end;
    end;
    for p : partition_t do
      clear_event(stage[p].grant);
      clear_event(stage[p].first);
      for m : port_t do
        stage[p].positive[m] := false;
      end;
      stage[p].chosen := false;
      stage[p].lost := false;
      stage[p].keep := false;
      clear_event(prior_first[p]);
      moved_out[p] := 0;
    end;

    turn_token := 0;
    fill_turn := 0;
  end;

end;

-- ============================================================================
-- One core clock edge
-- ============================================================================

rule "core clock"
  var
    passed    : grants_t;
    granted   : grants_t;
    contest   : array [port_t] of boolean;
    chosen    : array [partition_t] of boolean;
    moved     : array [partition_t] of move_t;
    picked    : array [partition_t] of request_t;
    turn      : array [partition_t] of port_event_t;
    asked     : array [partition_t] of port_event_t;
    positive  : array [partition_t] of array [port_t] of boolean;
    holders   : 0..PARTITIONS;
    was_served : boolean;
    level     : 0..4*UNIT;
    raised    : array [port_t] of 0..5*UNIT;
    low       : 0..5*UNIT;
    leader    : boolean;
  begin
    -- passes, then on allocator 21 the moves on the passes' grants of the
    -- cycle before
    allocate(passed, contest, chosen);
    for p : partition_t do
      moved[p] := 0;
    end;
    if ALLOCATOR = 21 then
      settle(granted, moved);
      for p : partition_t do
        turn[p] := prior_first[p];
        asked[p] := stage[p].first;
        positive[p] := stage[p].positive;
      end;
      for m : port_t do
        holders := 0;
        for p : partition_t do
          if granted[p].valid & granted[p].port = m then
            holders := holders + 1;
          end;
        end;
        if holders > 1 then
          error "moves granted one port to two partitions";
        end;
      end;
    else
      granted := passed;
      for p : partition_t do
        turn[p] := last_first[p];
        asked[p] := request[p].first;
        positive[p] := request[p].positive;
      end;
    end;

    -- The port of a turn stays busy while the partition still asks for it
    -- with positive deficit, unless a move took the partition off it. The
    -- message tells a turn given up by every partition that holds the port
    -- from a fill pass that missed it.
    for m : port_t do
      if !granted_port(granted, m) then
        for p : partition_t do
          if turn[p].valid & turn[p].port = m &
             positive[p][m] & counted[p][m] &
             !(moved[p] != 0 & grant_port(stage[p].grant, m)) then
            if exists q : partition_t do counted[q][m] & !granted[q].valid end then
              error "turn port idle while a partition that holds it waits";
            elsif sharers(m) = 3 then
              error "port of three partitions left idle during a turn";
            else
              error "port left idle during a turn";
            end;
          end;
        end;
      end;
    end;

    -- A first choice kept on one port in consecutive allocations is served
    -- within one turn of the port's pointer, and on allocator 21 once it
    -- trails every other partition there as well.
    for p : partition_t do
      if granted[p].keep & turn[p].valid & asked[p].valid &
         turn[p].port = asked[p].port then
        if denied[p] = KEEP_LIMIT & ALLOCATOR = 21 then
          error "kept first choice not served within the lag bound";
        elsif denied[p] = KEEP_LIMIT then
          error "kept first choice not served within one rotation";
        end;
        denied[p] := denied[p] + 1;
      elsif granted[p].keep then
        denied[p] := 1;
      else
        denied[p] := 0;
      end;
    end;

    -- wait of every queue that the rules serve
    for p : partition_t do
      for m : port_t do
        if !served(p, m) | (granted[p].valid & granted[p].port = m) then
          waited[p][m] := 0;
        elsif waited[p][m] = wait_bound() then
          error "queue waited past its bound";
        else
          waited[p][m] := waited[p][m] + 1;
        end;
      end;
    end;

    -- per-port pointers past the first-pass winner
    for m : port_t do
      for p : partition_t do
        if passed[p].valid & passed[p].port = m & request[p].first.valid &
           request[p].first.port = m then
          if FAULT != 1 then
            first_pointer[m] := (p + 1) % PARTITIONS;
          end;
        end;
      end;
    end;

    if ALLOCATOR = 21 then
      -- lag per port
      for m : port_t do
        leader := exists p : partition_t do
                    granted[p].valid & granted[p].port = m & lag[m][p] = 0
                  end;
        for p : partition_t do
          if granted[p].valid & granted[p].port = m & lag[m][p] != 0 then
            lag[m][p] := lag[m][p] - 1;
          elsif leader & !(granted[p].valid & granted[p].port = m) &
                counted[p][m] & lag[m][p] != LAG_MAX then
            lag[m][p] := lag[m][p] + 1;
          end;
        end;
      end;

      -- Service of each backlogged flow. Flows are lifted to within two
      -- quanta of the flow served in the cycle before, which the grant
      -- register still holds, and counts are kept relative to the least
      -- served backlogged flow of the partition.
      for p : partition_t do
        was_served := grant_out[p].valid;
        level := 0;
        if was_served then
          level := service[p][grant_out[p].port];
        end;
        low := 5*UNIT;
        for m : port_t do
          raised[m] := 0;
          if backlog[p][m] then
            raised[m] := service[p][m];
            if was_served & m != grant_out[p].port & level > service[p][m] + SPREAD then
              raised[m] := level - SPREAD;
            end;
            if granted[p].valid & granted[p].port = m then
              raised[m] := raised[m] + UNIT / quantum[m];
            end;
            if raised[m] < low then
              low := raised[m];
            end;
          end;
        end;
        for m : port_t do
          if backlog[p][m] then
            if raised[m] - low > 3*UNIT then
              error "flows of a partition spread over three quanta";
            end;
            service[p][m] := raised[m] - low;
          end;
        end;
      end;

      -- stage register
      for p : partition_t do
        stage[p].grant.valid := passed[p].valid;
        undefine stage[p].grant.port;
        if passed[p].valid then
          stage[p].grant.port := passed[p].port;
        end;
        stage[p].first := request[p].first;
        stage[p].positive := request[p].positive;
        stage[p].chosen := chosen[p];
        stage[p].lost := passed[p].lost;
        stage[p].keep := passed[p].keep;
        prior_first[p] := last_first[p];
      end;
      contested := contest;
    end;

    -- partition picks
    for p : partition_t do
      pick(p, picked[p]);
    end;

    -- registers
    for p : partition_t do
      last_first[p] := request[p].first;
      request[p] := request_out[p];
      for i : 1..HISTORY-1 do
        scheduler[p].sent[HISTORY-i] := scheduler[p].sent[HISTORY-i-1];
      end;
      scheduler[p].sent[0] := request_out[p].first;
      request_out[p] := picked[p];
      grant_in[p] := grant_out[p];
      grant_out[p] := granted[p];
      moved_out[p] := moved[p];
      for m : port_t do
        counted[p][m] := backlog[p][m];
      end;
    end;

    -- fill turn and turn token
    if FILL_RULE = 20 & turn_token = PORTS - 1 then
      fill_turn := (fill_turn + 2) % PARTITIONS;
    else
      fill_turn := (fill_turn + 1) % PARTITIONS;
    end;
    turn_token := (turn_token + 1) % PORTS;
  end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "every partition asks for one port"
  exists m : port_t do
    forall p : partition_t do
      request[p].first.valid & request[p].first.port = m & counted[p][m]
    end
  end;

cover "a first choice asks again after a loss"
  exists p : partition_t do
    last_first[p].valid & request[p].first.valid &
    last_first[p].port = request[p].first.port &
    !(grant_out[p].valid & grant_out[p].port = last_first[p].port)
  end;

cover "a first choice lost to an urgent one"
  exists p : partition_t do
    grant_out[p].lost & !grant_out[p].keep
  end;

cover "a waiting partition served by the fill pass"
  exists p : partition_t do
    grant_out[p].valid & grant_out[p].lost
  end;

cover "a turn lost to an equal kept while another queue waits"
  exists p : partition_t do
    turn_missed(p) & filled(p) & other_waits(p)
  end;

cover "a turn lost to an equal given up for another queue"
  exists p : partition_t do
    turn_missed(p) & !filled(p) & other_waits(p)
  end;

cover "a turn lost to an equal kept with an outranked queue"
  exists p : partition_t do
    turn_missed(p) & !filled(p) & !other_waits(p) &
    exists m : port_t do
      m != scheduler[p].pointer & scheduler[p].outranked[m] &
      backlog[p][m] & scheduler[p].deficit[m] > 0
    end
  end;

cover "a losing mark dropped at a second new round"
  exists p : partition_t do
    mark_dropped(p)
  end;

cover "a deficit above the quantum after an arrival"
  exists p : partition_t do
    exists m : port_t do scheduler[p].deficit[m] > quantum[m] end
  end;

cover "a kept first choice denied twice in a row"
  exists p : partition_t do
    denied[p] >= 2
  end;

cover "a holder displaced to an open port"
  exists p : partition_t do
    moved_out[p] = 1
  end;

cover "a partition steered to a less served flow"
  exists p : partition_t do
    moved_out[p] = 2
  end;

cover "two partitions trade ports"
  exists p : partition_t do
    moved_out[p] = 3
  end;
