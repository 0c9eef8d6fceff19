-- ============================================================================
-- grant_pipeline.m
-- Cycle-by-cycle request, grant and beat pipeline model
-- ============================================================================

const
  PARTITIONS  : 2;
  PORTS       : 2;
  PORT_CREDIT : 2;
  QUEUE_DEPTH : 2;

  -- Partition 1 holds one beat, to bound the states. Two beats in
  -- partition 0 still let a stored-beat event meet a grant on one counter.
  SECOND_DEPTH : 1;

  -- Fault injection for the must-fail runs of make model (0 is the design)
  --   1  eligibility taken from the credit flag registered a cycle late
  --   2  beat counter decremented at the partition grant register
  --   3  partition 1 reads without the macro stage, a cycle early
  --   4  fill picks made independently by each partition
  --   5  port grantable up to a count of PORT_CREDIT inclusive
  --   6  port grantable only with two stored beats
  --   7  port list read from its tail
  FAULT       : 0;

type
  partition_t : 0..PARTITIONS-1;
  port_t      : 0..PORTS-1;
  depth_t     : 0..QUEUE_DEPTH;
  credit_t    : 0..PORT_CREDIT;
  ahead_t     : 0..QUEUE_DEPTH+PORT_CREDIT;
  mask_t      : 0..3;

  port_event_t : record
    valid : boolean;
    port  : port_t;
  end;

  beat_t : record
    valid : boolean;
    port  : port_t;
    tag   : boolean;
  end;

  master_beat_t : record
    valid     : boolean;
    partition : partition_t;
    tag       : boolean;
  end;

  port_list_t : record
    count : depth_t;
    tag   : array [0..QUEUE_DEPTH-1] of boolean;
  end;

  grant_matrix_t : array [partition_t] of array [port_t] of boolean;
  choice_t       : array [partition_t] of 0..PORTS;
  urgent_t       : array [partition_t] of mask_t;
  pointer_t      : array [port_t] of partition_t;
  grants_t       : array [partition_t] of port_event_t;

var
  -- partitions
  port_list    : array [partition_t] of array [port_t] of port_list_t;
  ungranted    : array [partition_t] of array [port_t] of depth_t;
  stored_out   : array [partition_t] of port_event_t;
  grant_in     : array [partition_t] of port_event_t;
  read_stage   : array [partition_t] of beat_t;
  xb_out       : array [partition_t] of beat_t;

  -- spine
  beat_count   : array [partition_t] of array [port_t] of depth_t;
  outstanding  : array [port_t] of credit_t;
  port_enable  : array [port_t] of boolean;
  credit_ok    : array [port_t] of boolean;
  grant_out    : array [partition_t] of port_event_t;
  first_pointer: pointer_t;
  fill_rotate  : port_t;
  station      : array [partition_t] of beat_t;
  master_out   : array [port_t] of master_beat_t;

  -- masters
  buffer_count : array [port_t] of credit_t;

  -- order check on one tagged beat at a time
  tag_live      : boolean;
  tag_partition : partition_t;
  tag_port      : port_t;
  tag_ahead     : ahead_t;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_event(var event : port_event_t);
begin
  event.valid := false;
  undefine event.port;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.port;
  undefine beat.tag;
end;

procedure clear_master_beat(var beat : master_beat_t);
begin
  beat.valid := false;
  undefine beat.partition;
  undefine beat.tag;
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

function depth_of(p : partition_t) : depth_t;
begin
  if p = 0 then
    return QUEUE_DEPTH;
  end;
  return SECOND_DEPTH;
end;

-- The rule of the specification
function ready(p : partition_t; m : port_t) : boolean;
begin
  if FAULT = 5 then
    return beat_count[p][m] > 0 & port_enable[m] & outstanding[m] <= PORT_CREDIT;
  end;
  if FAULT = 6 then
    return beat_count[p][m] > 1 & port_enable[m] & outstanding[m] < PORT_CREDIT;
  end;
  return beat_count[p][m] > 0 & port_enable[m] & outstanding[m] < PORT_CREDIT;
end;

-- What the allocator sees
function grantable(p : partition_t; m : port_t) : boolean;
begin
  if FAULT = 1 then
    return beat_count[p][m] > 0 & credit_ok[m];
  end;
  return ready(p, m);
end;

function mask_has(mask : mask_t; m : port_t) : boolean;
begin
  return (mask / (1 << m)) % 2 = 1;
end;

function in_flight(m : port_t) : 0..PARTITIONS*5+1;
var
  total : 0..PARTITIONS*5+1;
begin
  total := 0;
  for p : partition_t do
    if grant_out[p].valid & grant_out[p].port = m then
      total := total + 1;
    end;
    if grant_in[p].valid & grant_in[p].port = m then
      total := total + 1;
    end;
    if read_stage[p].valid & read_stage[p].port = m then
      total := total + 1;
    end;
    if xb_out[p].valid & xb_out[p].port = m then
      total := total + 1;
    end;
    if station[p].valid & station[p].port = m then
      total := total + 1;
    end;
  end;
  if master_out[m].valid then
    total := total + 1;
  end;
  return total;
end;

-- Beats of one partition and port that are stored and not yet at the master
function beats_ahead(p : partition_t; m : port_t) : ahead_t;
var
  total : ahead_t;
begin
  total := port_list[p][m].count;
  if read_stage[p].valid & read_stage[p].port = m then
    total := total + 1;
  end;
  if xb_out[p].valid & xb_out[p].port = m then
    total := total + 1;
  end;
  if station[p].valid & station[p].port = m then
    total := total + 1;
  end;
  if master_out[m].valid & master_out[m].partition = p then
    total := total + 1;
  end;
  return total;
end;

procedure store_beat(p : partition_t; m : port_t; tagged : boolean);
begin
  if tagged then
    tag_live := true;
    tag_partition := p;
    tag_port := m;
    tag_ahead := beats_ahead(p, m);
  end;
  port_list[p][m].tag[port_list[p][m].count] := tagged;
  port_list[p][m].count := port_list[p][m].count + 1;
  ungranted[p][m] := ungranted[p][m] + 1;
  stored_out[p].valid := true;
  stored_out[p].port := m;
end;

function drained() : boolean;
begin
  for p : partition_t do
    if stored_beats(p) > 0 | stored_out[p].valid | grant_out[p].valid |
       grant_in[p].valid | read_stage[p].valid | xb_out[p].valid |
       station[p].valid then
      return false;
    end;
  end;
  for m : port_t do
    if master_out[m].valid | buffer_count[m] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Allocation
-- ============================================================================

procedure allocate(open     : grant_matrix_t;
                   first    : choice_t;
                   urgent   : urgent_t;
                   rotate   : port_t;
                   var pointer : pointer_t;
                   var granted : grants_t);
var
  port_taken : array [port_t] of boolean;
  first_taken: array [port_t] of boolean;
  free       : boolean;
  winner     : 0..PARTITIONS;
  candidate  : partition_t;
  m          : port_t;
begin
  for p : partition_t do
    clear_event(granted[p]);
  end;

  -- first pass
  for port : port_t do
    port_taken[port] := false;
    winner := PARTITIONS;
    for k : 0..PARTITIONS-1 do
      candidate := (pointer[port] + k) % PARTITIONS;
      if winner = PARTITIONS & first[candidate] = port & open[candidate][port] &
         mask_has(urgent[candidate], port) then
        winner := candidate;
      end;
    end;
    for k : 0..PARTITIONS-1 do
      candidate := (pointer[port] + k) % PARTITIONS;
      if winner = PARTITIONS & first[candidate] = port & open[candidate][port] then
        winner := candidate;
      end;
    end;
    if winner != PARTITIONS then
      granted[winner].valid := true;
      granted[winner].port := port;
      port_taken[port] := true;
      pointer[port] := (winner + 1) % PARTITIONS;
    end;
  end;

  -- fill pass
  -- Wrapped wavefront: the cells (p, (p + d) mod PORTS) of one diagonal
  -- share no partition and no port, so a diagonal is granted in parallel.
  -- Urgent cells go in a first sweep, all cells in a second.
  first_taken := port_taken;
  for sweep : 0..1 do
    for k : 0..PORTS-1 do
      for p : partition_t do
        m := (p + rotate + k) % PORTS;
        if FAULT = 4 then
          free := !first_taken[m];
        else
          free := !port_taken[m];
        end;
        if !granted[p].valid & free & open[p][m] & (sweep = 1 | mask_has(urgent[p], m)) then
          granted[p].valid := true;
          granted[p].port := m;
          port_taken[m] := true;
        end;
      end;
    end;
  end;
end;

-- Every input of the allocator, against its table
procedure check_allocator();
var
  open     : grant_matrix_t;
  first    : choice_t;
  urgent   : urgent_t;
  pointer  : pointer_t;
  before   : pointer_t;
  granted  : grants_t;
  holder   : 0..PARTITIONS;
  wanted   : boolean;
  urgent_wanted : boolean;
begin
  for cells : 0..15 do
  for f0 : 0..PORTS do
  for f1 : 0..PORTS do
  for u0 : mask_t do
  for u1 : mask_t do
  for r0 : partition_t do
  for r1 : partition_t do
  for rotate : port_t do
    for p : partition_t do
      for m : port_t do
        open[p][m] := (cells / (1 << (p * PORTS + m))) % 2 = 1;
      end;
    end;
    first[0] := f0;
    first[1] := f1;
    urgent[0] := u0;
    urgent[1] := u1;
    before[0] := r0;
    before[1] := r1;
    pointer := before;
    allocate(open, first, urgent, rotate, pointer, granted);

    for m : port_t do
      holder := PARTITIONS;
      wanted := false;
      urgent_wanted := false;
      for p : partition_t do
        if granted[p].valid & granted[p].port = m then
          assert holder = PARTITIONS "one port granted to two partitions";
          assert open[p][m] "grant on a port that is not grantable";
          holder := p;
        end;
        if first[p] = m & open[p][m] then
          wanted := true;
          if mask_has(urgent[p], m) then
            urgent_wanted := true;
          end;
        end;
      end;
      if wanted then
        assert holder != PARTITIONS & first[holder] = m
          "first choice lost to a fill grant";
        assert !urgent_wanted | mask_has(urgent[holder], m)
          "urgent first choice lost to a plain one";
        assert pointer[m] = (holder + 1) % PARTITIONS
          "round-robin pointer not past the winner";
      else
        assert pointer[m] = before[m] "round-robin pointer moved without a winner";
      end;
      for p : partition_t do
        assert granted[p].valid | holder != PARTITIONS | !open[p][m]
          "grantable pair left idle";
        if granted[p].valid & first[p] != granted[p].port & holder = PARTITIONS &
           mask_has(urgent[p], m) & open[p][m] then
          assert mask_has(urgent[p], granted[p].port)
            "fill pass passed over an urgent port";
        end;
      end;
    end;
  end; end; end; end; end; end; end; end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "core reset"
begin
  check_allocator();

  for p : partition_t do
    for m : port_t do
      port_list[p][m].count := 0;
      undefine port_list[p][m].tag;
      ungranted[p][m] := 0;
      beat_count[p][m] := 0;
    end;
    clear_event(stored_out[p]);
    clear_event(grant_in[p]);
    clear_beat(read_stage[p]);
    clear_beat(xb_out[p]);
    clear_event(grant_out[p]);
    clear_beat(station[p]);
  end;
  for m : port_t do
    outstanding[m] := 0;
    credit_ok[m] := false;
    first_pointer[m] := 0;
    clear_master_beat(master_out[m]);
    buffer_count[m] := 0;
  end;
  fill_rotate := 0;
  tag_live := false;
  undefine tag_partition;
  undefine tag_port;
  undefine tag_ahead;

  -- Port 1 stays enabled and port 0 is toggled by software, to bound the inputs
  port_enable[0] := false;
  port_enable[1] := true;
  credit_ok[1] := true;
end;

-- ============================================================================
-- One core clock edge
-- ============================================================================

-- Inputs of the cycle:
--   store    partition * PORTS + port of a beat stored, PARTITIONS * PORTS for none
--   tagged   the stored beat is the tagged one
--   first0   first choice of partition 0 in the spine request register
--   credit   port of a credit pulse, PORTS for none
--   toggle   software write that flips the enable of port 0
-- Partition 1 sends no first choice and no urgent port is flagged, to bound
-- the states. The first pass and urgency are checked over every input at reset.
ruleset store : 0..PARTITIONS*PORTS; tagged : boolean; first0 : 0..PORTS;
        credit : 0..PORTS; toggle : boolean do

  rule "core clock"
    (store = PARTITIONS*PORTS | stored_beats(store / PORTS) < depth_of(store / PORTS)) &
    (!tagged | (!tag_live & store != PARTITIONS*PORTS)) &
    (credit = PORTS | buffer_count[credit] > 0) &
    (first0 = PORTS | grantable(0, first0))
  ==>
  var
    open       : grant_matrix_t;
    first      : choice_t;
    urgent     : urgent_t;
    granted    : grants_t;
    m          : port_t;
    delivered  : array [port_t] of master_beat_t;
    count_next : 0..PORT_CREDIT+1;
    flag_late  : array [port_t] of boolean;
  begin
    for port : port_t do
      flag_late[port] := port_enable[port] & outstanding[port] < PORT_CREDIT;
    end;

    -- allocation
    for p : partition_t do
      for port : port_t do
        open[p][port] := grantable(p, port);
        assert open[p][port] = ready(p, port) "eligibility lags the credit count";
      end;
      first[p] := PORTS;
      urgent[p] := 0;
    end;
    first[0] := first0;
    allocate(open, first, urgent, fill_rotate, first_pointer, granted);

    -- masters take beats and return credits
    for port : port_t do
      if master_out[port].valid then
        if buffer_count[port] = PORT_CREDIT then
          error "master buffer overflow";
        end;
        if master_out[port].tag then
          if tag_ahead != 0 then
            error "tagged beat overtook an earlier beat of its port";
          end;
          tag_live := false;
          undefine tag_partition;
          undefine tag_port;
          undefine tag_ahead;
        elsif tag_live & tag_partition = master_out[port].partition & tag_port = port then
          if tag_ahead = 0 then
            error "later beat overtook the tagged beat";
          end;
          tag_ahead := tag_ahead - 1;
        end;
        buffer_count[port] := buffer_count[port] + 1;
      end;
      if credit = port then
        buffer_count[port] := buffer_count[port] - 1;
      end;
    end;

    -- crossbar and master output register
    for port : port_t do
      clear_master_beat(delivered[port]);
      for p : partition_t do
        if station[p].valid & station[p].port = port then
          if delivered[port].valid then
            error "two stations hold a beat for one port";
          end;
          delivered[port].valid := true;
          delivered[port].partition := p;
          delivered[port].tag := station[p].tag;
        end;
      end;
      master_out[port] := delivered[port];
    end;

    -- stations, beat output and read
    for p : partition_t do
      station[p] := xb_out[p];
      xb_out[p] := read_stage[p];
      if grant_in[p].valid then
        m := grant_in[p].port;
        if port_list[p][m].count = 0 then
          error "read of an empty port list";
        end;
        read_stage[p].valid := true;
        read_stage[p].port := m;
        if FAULT = 7 then
          read_stage[p].tag := port_list[p][m].tag[port_list[p][m].count - 1];
        else
          read_stage[p].tag := port_list[p][m].tag[0];
          for i : 0..QUEUE_DEPTH-2 do
            if i + 1 < port_list[p][m].count then
              port_list[p][m].tag[i] := port_list[p][m].tag[i+1];
            end;
          end;
        end;
        port_list[p][m].count := port_list[p][m].count - 1;
        undefine port_list[p][m].tag[port_list[p][m].count];
      else
        clear_beat(read_stage[p]);
      end;
      if FAULT = 3 & p = 1 then
        xb_out[p] := read_stage[p];
        clear_beat(read_stage[p]);
      end;
    end;

    -- partition grant register
    for p : partition_t do
      if grant_out[p].valid then
        m := grant_out[p].port;
        if ungranted[p][m] = 0 then
          error "grant without a stored, ungranted beat";
        end;
        ungranted[p][m] := ungranted[p][m] - 1;
        if FAULT = 2 then
          beat_count[p][m] := beat_count[p][m] - 1;
        end;
      end;
      grant_in[p] := grant_out[p];
    end;

    -- beat counters
    for p : partition_t do
      for port : port_t do
        if stored_out[p].valid & stored_out[p].port = port then
          if beat_count[p][port] = QUEUE_DEPTH then
            error "beat counter above the stored beats";
          end;
          beat_count[p][port] := beat_count[p][port] + 1;
        end;
        if FAULT != 2 & granted[p].valid & granted[p].port = port then
          beat_count[p][port] := beat_count[p][port] - 1;
        end;
      end;
    end;

    -- credit counters and flags
    -- A grant and a credit return in one cycle cancel, even at a count of 0.
    for port : port_t do
      count_next := outstanding[port];
      for p : partition_t do
        if granted[p].valid & granted[p].port = port then
          count_next := count_next + 1;
        end;
      end;
      if credit = port then
        if count_next = 0 then
          error "credit return meets an outstanding count of 0";
        end;
        count_next := count_next - 1;
      end;
      if count_next > PORT_CREDIT then
        error "outstanding count above the port credit";
      end;
      outstanding[port] := count_next;
    end;

    -- grant register
    for p : partition_t do
      grant_out[p] := granted[p];
    end;

    -- port enable and credit flags
    -- The flag is taken from the counter's next value, so that it never
    -- shows credit in the cycle after the grant that used the last one.
    if toggle then
      port_enable[0] := !port_enable[0];
    end;
    for port : port_t do
      if FAULT = 1 then
        credit_ok[port] := flag_late[port];
      else
        credit_ok[port] := port_enable[port] & outstanding[port] < PORT_CREDIT;
      end;
    end;

    -- stored beat and its event
    for p : partition_t do
      clear_event(stored_out[p]);
    end;
    if store != PARTITIONS*PORTS then
      store_beat(store / PORTS, store % PORTS, tagged);
    end;

    fill_rotate := (fill_rotate + 1) % PORTS;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit conservation"
  forall m : port_t do
    outstanding[m] = in_flight(m) + buffer_count[m]
  end;

invariant "every beat count has a stored, ungranted beat"
  forall p : partition_t do
    forall m : port_t do
      ungranted[p][m]
        = beat_count[p][m]
          + (stored_out[p].valid & stored_out[p].port = m ? 1 : 0)
          + (grant_out[p].valid & grant_out[p].port = m ? 1 : 0)
    end
  end;

invariant "port list holds every beat not yet read"
  forall p : partition_t do
    forall m : port_t do
      port_list[p][m].count
        = ungranted[p][m] + (grant_in[p].valid & grant_in[p].port = m ? 1 : 0)
    end
  end;

invariant "credit flag current"
  FAULT = 1 |
  forall m : port_t do
    credit_ok[m] = (port_enable[m] & outstanding[m] < PORT_CREDIT)
  end;

invariant "tagged beat delivered"
  drained() -> !tag_live;

-- With the allocation maximal in every cycle and the pipeline moving on its
-- own, a beat waits for good only if its port has nothing moving at all.
invariant "progress while beats wait on an enabled port"
  forall m : port_t do
    (port_enable[m] & exists p : partition_t do ungranted[p][m] > 0 end) ->
      (exists p : partition_t do
         ready(p, m) | (stored_out[p].valid & stored_out[p].port = m)
       end
       | in_flight(m) > 0 | buffer_count[m] > 0)
  end;
