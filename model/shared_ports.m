-- ============================================================================
-- shared_ports.m
-- Two partitions' schedulers contending for shared ports
-- ============================================================================

const
  PARTITIONS  : 2;
  PORTS       : 3;
  QUANTUM_MAX : 4;

  -- Stages from the first-choice register back to the pick: spine request
  -- register, grant register and partition grant register
  HISTORY     : 3;

  -- Pointer rule after a first choice that the spine does not grant:
  -- 12 passes the pointer on (release 1.2), 13 keeps the turn across one
  -- miss and passes it on a miss of a queue already marked losing (release 1.3)
  RELEASE     : 13;

  -- Fault injection for the must-fail runs of make model (0 is the design)
  --   1  the spine's per-port pointer stays on the first-pass winner
  FAULT       : 0;

type
  partition_t : 0..PARTITIONS-1;
  port_t      : 0..PORTS-1;
  quantum_t   : 1..QUANTUM_MAX;
  deficit_t   : -QUANTUM_MAX..QUANTUM_MAX;

  port_event_t : record
    valid : boolean;
    port  : port_t;
  end;

  request_t : record
    first    : port_event_t;
    positive : array [port_t] of boolean;
  end;

  scheduler_t : record
    quantum : array [port_t] of quantum_t;
    deficit : array [port_t] of deficit_t;
    losing  : array [port_t] of boolean;
    pointer : port_t;
    sent    : array [0..HISTORY-1] of port_event_t;
  end;

  grants_t : array [partition_t] of port_event_t;

var
  -- partitions
  backlog      : array [partition_t] of array [port_t] of boolean;
  scheduler    : array [partition_t] of scheduler_t;
  request_out  : array [partition_t] of request_t;
  grant_in     : array [partition_t] of port_event_t;

  -- spine
  counted      : array [partition_t] of array [port_t] of boolean;
  request      : array [partition_t] of request_t;
  last_first   : array [partition_t] of port_event_t;
  first_pointer: array [port_t] of partition_t;
  fill_rotate  : port_t;
  grant_out    : grants_t;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_event(var event : port_event_t);
begin
  event.valid := false;
  undefine event.port;
end;

procedure clear_request(var out : request_t);
begin
  clear_event(out.first);
  for m : port_t do
    out.positive[m] := false;
  end;
end;

function largest(p : partition_t) : quantum_t;
var
  top : quantum_t;
begin
  top := 1;
  for m : port_t do
    if scheduler[p].quantum[m] > top then
      top := scheduler[p].quantum[m];
    end;
  end;
  return top;
end;

function granted_port(granted : grants_t; m : port_t) : boolean;
begin
  return exists p : partition_t do granted[p].valid & granted[p].port = m end;
end;

-- ============================================================================
-- Spine allocation
-- ============================================================================

-- Every queue that is backlogged has credit, and no queue is urgent.
procedure allocate(var granted : grants_t);
var
  candidate : partition_t;
  m         : port_t;
begin
  for p : partition_t do
    clear_event(granted[p]);
  end;

  -- first pass
  for port : port_t do
    for k : 0..PARTITIONS-1 do
      candidate := (first_pointer[port] + k) % PARTITIONS;
      if !granted_port(granted, port) & request[candidate].first.valid &
         request[candidate].first.port = port & counted[candidate][port] then
        granted[candidate].valid := true;
        granted[candidate].port := port;
      end;
    end;
  end;

  -- fill pass, positive deficit first
  for sweep : 0..1 do
    for k : 0..PORTS-1 do
      for p : partition_t do
        m := (p + fill_rotate + k) % PORTS;
        if !granted[p].valid & !granted_port(granted, m) & counted[p][m] &
           (sweep = 1 | request[p].positive[m]) then
          granted[p].valid := true;
          granted[p].port := m;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Partition pick
-- ============================================================================

-- Lowest eligible port above the pointer, else the lowest at or below it
function next_port(p : partition_t) : 0..PORTS;
var
  found : 0..PORTS;
begin
  found := PORTS;
  for k : 1..PORTS do
    if found = PORTS & backlog[p][(scheduler[p].pointer + k) % PORTS] then
      found := (scheduler[p].pointer + k) % PORTS;
    end;
  end;
  return found;
end;

procedure pick(p : partition_t; var out : request_t);
var
  grant_hot  : array [port_t] of boolean;
  charged    : array [port_t] of deficit_t;
  arrived    : array [port_t] of deficit_t;
  losing_now : array [port_t] of boolean;
  holding    : array [port_t] of boolean;
  missed     : boolean;
  pass       : boolean;
  stay       : boolean;
  new_round  : boolean;
  next       : 0..PORTS;
  pointer    : port_t;
begin
  pointer := scheduler[p].pointer;

  -- charge and refill
  for m : port_t do
    grant_hot[m] := grant_in[p].valid & grant_in[p].port = m;
    charged[m] := scheduler[p].deficit[m];
    if grant_hot[m] & charged[m] > -largest(p) then
      charged[m] := charged[m] - 1;
    end;
    if charged[m] > 0 then
      arrived[m] := scheduler[p].quantum[m];
    else
      arrived[m] := charged[m] + scheduler[p].quantum[m];
    end;
  end;

  -- missed first choice
  missed := scheduler[p].sent[HISTORY-1].valid &
            !(grant_in[p].valid & grant_in[p].port = scheduler[p].sent[HISTORY-1].port);
  pass := missed & scheduler[p].sent[HISTORY-1].port = pointer &
          (RELEASE = 12 | scheduler[p].losing[pointer]);
  stay := !pass & backlog[p][pointer] & scheduler[p].deficit[pointer] > 0;

  -- losing marks and new round
  for m : port_t do
    losing_now[m] := (scheduler[p].losing[m] |
                      (missed & scheduler[p].sent[HISTORY-1].port = m & backlog[p][m]))
                     & !grant_hot[m];
    holding[m] := backlog[p][m] & charged[m] > 0;
  end;
  new_round := holding[pointer] & losing_now[pointer] &
               !exists m : port_t do holding[m] & !losing_now[m] end;

  -- pointer and deficits
  next := next_port(p);
  clear_request(out);
  if stay then
    out.first.valid := true;
    out.first.port := pointer;
  elsif next != PORTS then
    out.first.valid := true;
    out.first.port := next;
    scheduler[p].pointer := next;
  end;
  for m : port_t do
    if new_round | (!stay & next = m) then
      scheduler[p].deficit[m] := arrived[m];
    else
      scheduler[p].deficit[m] := charged[m];
    end;
    out.positive[m] := scheduler[p].deficit[m] > 0;
  end;
  scheduler[p].losing := losing_now;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- Both partitions take the same quanta, and each is backlogged from reset
-- on its own set of ports, which never drains. Masters return credits at
-- once. A queue that drains and refills, or a credit stall, lets the pick
-- and the allocator see different eligibility for a cycle, and the port can
-- then idle within the rules.
ruleset q0 : quantum_t; q1 : quantum_t; q2 : quantum_t;
        set0 : 1..(1 << PORTS)-1; set1 : 1..(1 << PORTS)-1 do

  startstate "core reset"
  begin
    for p : partition_t do
      scheduler[p].quantum[0] := q0;
      scheduler[p].quantum[1] := q1;
      scheduler[p].quantum[2] := q2;
      for m : port_t do
        counted[p][m] := false;
        scheduler[p].deficit[m] := 0;
        scheduler[p].losing[m] := false;
      end;
      scheduler[p].pointer := 0;
      for i : 0..HISTORY-1 do
        clear_event(scheduler[p].sent[i]);
      end;
      clear_request(request_out[p]);
      clear_request(request[p]);
      clear_event(last_first[p]);
      clear_event(grant_in[p]);
      clear_event(grant_out[p]);
    end;
    for m : port_t do
      backlog[0][m] := (set0 / (1 << m)) % 2 = 1;
      backlog[1][m] := (set1 / (1 << m)) % 2 = 1;
      first_pointer[m] := 0;
    end;
    fill_rotate := 0;
  end;

end;

-- ============================================================================
-- One core clock edge
-- ============================================================================

rule "core clock"
  var
    granted : grants_t;
    picked  : array [partition_t] of request_t;
  begin
    -- allocation
    allocate(granted);

    -- The port of a turn stays busy while the partition still asks for it
    -- with positive deficit.
    for m : port_t do
      if !granted_port(granted, m) then
        for p : partition_t do
          if last_first[p].valid & last_first[p].port = m &
             request[p].positive[m] & counted[p][m] then
            error "port left idle during a turn";
          end;
        end;
      end;
    end;

    -- A partition that asks for one port in two allocations in a row is
    -- granted it in one of them.
    for p : partition_t do
      if last_first[p].valid & request[p].first.valid &
         last_first[p].port = request[p].first.port &
         counted[p][request[p].first.port] &
         !(grant_out[p].valid & grant_out[p].port = last_first[p].port) &
         !(granted[p].valid & granted[p].port = request[p].first.port) then
        error "first choice denied twice in a row";
      end;
    end;

    -- per-port pointers
    for m : port_t do
      for p : partition_t do
        if granted[p].valid & granted[p].port = m & request[p].first.valid &
           request[p].first.port = m then
          if FAULT != 1 then
            first_pointer[m] := (p + 1) % PARTITIONS;
          end;
        end;
      end;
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
      for m : port_t do
        counted[p][m] := backlog[p][m];
      end;
    end;

    fill_rotate := (fill_rotate + 1) % PORTS;
  end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "both partitions ask for one port"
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
