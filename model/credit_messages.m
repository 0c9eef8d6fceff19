-- ============================================================================
-- credit_messages.m
-- Credit and request/grant message model
-- ============================================================================

const
  PARTITIONS  : 2;
  PORTS       : 2;
  PORT_CREDIT : 2;
  QUEUE_DEPTH : 2;

  -- Fault injection for the must-fail runs of make model (0 is the design)
  --   1  outstanding count reloaded at port enable
  --   2  stored beats of a port flushed at port disable
  --   3  grant issued without a stored beat behind it
  --   4  credit return dropped while the port is disabled
  --   5  grant waits for two stored beats
  --   6  grant served from the tail of the port list
  FAULT       : 0;

type
  partition_t : scalarset(PARTITIONS);
  port_t      : scalarset(PORTS);
  depth_t     : 0..QUEUE_DEPTH;
  ahead_t     : 0..QUEUE_DEPTH+PORT_CREDIT;
  credit_t    : 0..PORT_CREDIT;

  beat_list_t : record
    count : depth_t;
    tag   : array [0..QUEUE_DEPTH-1] of boolean;
  end;

  beat_wire_t : record
    count : credit_t;
    tag   : array [0..PORT_CREDIT-1] of boolean;
  end;

var
  -- partitions
  port_list    : array [partition_t] of array [port_t] of beat_list_t;

  -- messages in flight
  stored_msg   : array [partition_t] of array [port_t] of depth_t;
  grant_msg    : array [partition_t] of array [port_t] of depth_t;
  beat_msg     : array [partition_t] of array [port_t] of beat_wire_t;
  credit_msg   : array [port_t] of credit_t;

  -- spine
  beat_count   : array [partition_t] of array [port_t] of depth_t;
  outstanding  : array [port_t] of credit_t;
  port_enable  : array [port_t] of boolean;

  -- masters
  buffer_count : array [port_t] of credit_t;

  -- One beat at a time is tagged at its store, and the count of its own
  -- port's earlier beats still ahead of it checks order, loss and duplicates.
  tag_live      : boolean;
  tag_partition : partition_t;
  tag_port      : port_t;
  tag_ahead     : ahead_t;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure list_pop(var list : beat_list_t);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < list.count then
      list.tag[i] := list.tag[i+1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.tag[list.count];
end;

procedure wire_pop(var wire : beat_wire_t);
begin
  for i : 0..PORT_CREDIT-2 do
    if i + 1 < wire.count then
      wire.tag[i] := wire.tag[i+1];
    end;
  end;
  wire.count := wire.count - 1;
  undefine wire.tag[wire.count];
end;

function stored_beats(p : partition_t) : 0..PORTS*QUEUE_DEPTH;
var
  total : 0..PORTS*QUEUE_DEPTH;
begin
  total := 0;
  for m : port_t do
    total := total + port_list[p][m].count;
  end;
  return total;
end;

procedure store_beat(p : partition_t; m : port_t; tagged : boolean);
begin
  port_list[p][m].tag[port_list[p][m].count] := tagged;
  port_list[p][m].count := port_list[p][m].count + 1;
  stored_msg[p][m] := stored_msg[p][m] + 1;
end;

function beats_in_flight(m : port_t) : 0..PARTITIONS*(QUEUE_DEPTH+PORT_CREDIT);
var
  total : 0..PARTITIONS*(QUEUE_DEPTH+PORT_CREDIT);
begin
  total := 0;
  for p : partition_t do
    total := total + grant_msg[p][m] + beat_msg[p][m].count;
  end;
  return total;
end;

function drained() : boolean;
begin
  for p : partition_t do
    for m : port_t do
      if port_list[p][m].count > 0 | beat_msg[p][m].count > 0 then
        return false;
      end;
    end;
  end;
  for m : port_t do
    if buffer_count[m] > 0 | credit_msg[m] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- Mirrors the guards of the protocol rules below, without software and
-- channel actions, so that a stuck protocol shows up as an invariant failure.
function protocol_can_move() : boolean;
begin
  for p : partition_t do
    for m : port_t do
      if stored_msg[p][m] > 0 | grant_msg[p][m] > 0 | beat_msg[p][m].count > 0 then
        return true;
      end;
      if beat_count[p][m] > 0 & port_enable[m] & outstanding[m] < PORT_CREDIT then
        if FAULT != 5 | beat_count[p][m] >= 2 then
          return true;
        end;
      end;
    end;
  end;
  for m : port_t do
    if buffer_count[m] > 0 | credit_msg[m] > 0 then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "core reset"
begin
  for p : partition_t do
    for m : port_t do
      port_list[p][m].count := 0;
      undefine port_list[p][m].tag;
      stored_msg[p][m] := 0;
      grant_msg[p][m] := 0;
      beat_msg[p][m].count := 0;
      undefine beat_msg[p][m].tag;
      beat_count[p][m] := 0;
    end;
  end;
  tag_live := false;
  undefine tag_partition;
  undefine tag_port;
  undefine tag_ahead;
  for m : port_t do
    credit_msg[m] := 0;
    outstanding[m] := 0;
    port_enable[m] := false;
    buffer_count[m] := 0;
  end;
end;

-- ============================================================================
-- Partition
-- ============================================================================

ruleset p : partition_t; m : port_t do

  rule "partition stores a beat"
    stored_beats(p) < QUEUE_DEPTH
  ==>
  begin
    store_beat(p, m, false);
  end;

  rule "partition stores the tagged beat"
    stored_beats(p) < QUEUE_DEPTH & !tag_live
  ==>
  begin
    tag_live := true;
    tag_partition := p;
    tag_port := m;
    tag_ahead := port_list[p][m].count + beat_msg[p][m].count;
    store_beat(p, m, true);
  end;

  rule "partition serves a grant"
    grant_msg[p][m] > 0
  ==>
  begin
    grant_msg[p][m] := grant_msg[p][m] - 1;
    if port_list[p][m].count = 0 then
      error "grant without a stored beat";
    end;
    if beat_msg[p][m].count = PORT_CREDIT then
      error "beat wire holds more than the port's credit";
    end;
    if FAULT = 6 then
      beat_msg[p][m].tag[beat_msg[p][m].count] := port_list[p][m].tag[port_list[p][m].count - 1];
      port_list[p][m].count := port_list[p][m].count - 1;
      undefine port_list[p][m].tag[port_list[p][m].count];
    else
      beat_msg[p][m].tag[beat_msg[p][m].count] := port_list[p][m].tag[0];
      list_pop(port_list[p][m]);
    end;
    beat_msg[p][m].count := beat_msg[p][m].count + 1;
  end;

end;

-- ============================================================================
-- Spine
-- ============================================================================

ruleset p : partition_t; m : port_t do

  rule "spine counts a stored beat"
    stored_msg[p][m] > 0
  ==>
  begin
    stored_msg[p][m] := stored_msg[p][m] - 1;
    if beat_count[p][m] = QUEUE_DEPTH then
      error "stored-beat event beyond the partition's beats";
    end;
    beat_count[p][m] := beat_count[p][m] + 1;
  end;

  rule "spine grants"
    port_enable[m] & outstanding[m] < PORT_CREDIT &
    (FAULT = 3 | beat_count[p][m] > 0) &
    (FAULT != 5 | beat_count[p][m] >= 2)
  ==>
  begin
    if beat_count[p][m] > 0 then
      beat_count[p][m] := beat_count[p][m] - 1;
    end;
    outstanding[m] := outstanding[m] + 1;
    if grant_msg[p][m] = QUEUE_DEPTH then
      error "grant beyond the partition's beats";
    end;
    grant_msg[p][m] := grant_msg[p][m] + 1;
  end;

end;

ruleset m : port_t do

  rule "spine takes a credit return"
    credit_msg[m] > 0
  ==>
  begin
    credit_msg[m] := credit_msg[m] - 1;
    if FAULT != 4 | port_enable[m] then
      if outstanding[m] = 0 then
        error "credit return meets an outstanding count of 0";
      end;
      outstanding[m] := outstanding[m] - 1;
    end;
  end;

  rule "software disables the port"
    port_enable[m]
  ==>
  begin
    port_enable[m] := false;
    if FAULT = 2 then
      for p : partition_t do
        port_list[p][m].count := 0;
        undefine port_list[p][m].tag;
        beat_count[p][m] := 0;
      end;
    end;
  end;

  -- Enable is allowed with beats still in the master's buffer, a wider
  -- case than software is allowed, because the count is never reloaded.
  rule "software enables the port"
    !port_enable[m]
  ==>
  begin
    port_enable[m] := true;
    if FAULT = 1 then
      outstanding[m] := 0;
    end;
  end;

end;

-- ============================================================================
-- Masters
-- ============================================================================

ruleset p : partition_t; m : port_t do

  rule "master takes a beat"
    beat_msg[p][m].count > 0
  ==>
  begin
    if buffer_count[m] = PORT_CREDIT then
      error "master buffer overflow";
    end;
    if beat_msg[p][m].tag[0] then
      if !tag_live then
        error "tagged beat delivered twice";
      end;
      if tag_ahead != 0 then
        error "tagged beat overtook an earlier beat of its port";
      end;
      tag_live := false;
      undefine tag_partition;
      undefine tag_port;
      undefine tag_ahead;
    elsif tag_live then
      if tag_partition = p & tag_port = m then
        if tag_ahead = 0 then
          error "later beat overtook the tagged beat";
        end;
        tag_ahead := tag_ahead - 1;
      end;
    end;
    buffer_count[m] := buffer_count[m] + 1;
    wire_pop(beat_msg[p][m]);
  end;

end;

ruleset m : port_t do

  rule "master frees an entry"
    buffer_count[m] > 0
  ==>
  begin
    buffer_count[m] := buffer_count[m] - 1;
    if credit_msg[m] = PORT_CREDIT then
      error "more credits in flight than the port's credit";
    end;
    credit_msg[m] := credit_msg[m] + 1;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit conservation"
  forall m : port_t do
    (PORT_CREDIT - outstanding[m]) + beats_in_flight(m) + buffer_count[m] + credit_msg[m]
      = PORT_CREDIT
  end;

invariant "every granted beat has a stored beat"
  forall p : partition_t do
    forall m : port_t do
      port_list[p][m].count = stored_msg[p][m] + beat_count[p][m] + grant_msg[p][m]
    end
  end;

invariant "tagged beat delivered"
  drained() -> !tag_live;

invariant "progress while beats wait on an enabled port"
  (exists p : partition_t do
     exists m : port_t do
       port_list[p][m].count > 0 & port_enable[m]
     end
   end) -> protocol_can_move();

liveness "slice drains"
  drained();
