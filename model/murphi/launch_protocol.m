-- -----------------------------------------------------------------------------
-- launch_protocol.m -- launch and completion message protocol
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLOTS    : 3;
  KERNELS  : 3;
  LAUNCHES : 5;
  GENS     : 4;
  COUNTS   : 4;
  RESETS   : 2;

type
  slot_t   : 0 .. SLOTS - 1;
  gen_t    : 0 .. GENS - 1;
  kernel_t : scalarset(KERNELS);
  count_t  : 0 .. KERNELS;
  depth_t  : 0 .. KERNELS;
  clear_t  : 0 .. COUNTS - 1;

  -- A kernel moves down this list and never back, until a finished kernel
  -- is written again as a new launch.
  phase_t : enum {
    IDLE,         -- not written yet
    WRITTEN,      -- in the packet stream, not accepted
    RING,         -- accepted, waiting for the materializer
    QUEUED,       -- slot allocated, dispatch FIFO
    HELD,         -- formatter hold register
    RUNNING,
    COMPLETING,   -- completion event in flight
    WAITING,      -- completion accepted, slot waits for children
    RETIRED,
    DROPPED,      -- completion found stale or lost in a clear
    FAILED,
    ABANDONED
  };

  kernel_r : record
    phase       : phase_t;
    writer      : kernel_t;
    has_parent  : boolean;
    parent_slot : slot_t;
    parent_gen  : gen_t;
    linked      : boolean;
    owed        : boolean;
    slot        : slot_t;
    gen         : gen_t;
    ahead       : depth_t;
    fails       : boolean;
    stale       : boolean;
  end;

  tracker_r : record
    allocated  : boolean;
    completed  : boolean;
    count      : count_t;
    gen        : gen_t;
    link_valid : boolean;
    link_slot  : slot_t;
    link_gen   : gen_t;
    owner      : kernel_t;
    held       : boolean;
  end;

  queue_r : record
    entry : array [depth_t] of kernel_t;
    size  : depth_t;
  end;

  event_r : record
    slot   : slot_t;
    gen    : gen_t;
    sender : kernel_t;
  end;

  event_queue_r : record
    entry : array [depth_t] of event_r;
    size  : depth_t;
  end;

  software_t : enum {
    SOFTWARE_IDLE,
    SOFTWARE_COUNTED,   -- clear count read
    SOFTWARE_WAITING    -- started kernels taken, waiting for their completions
  };

-- =============================================================================
-- State
-- =============================================================================

var
  kernels           : array [kernel_t] of kernel_r;
  tracker           : array [slot_t] of tracker_r;
  stream            : queue_r;
  ring              : queue_r;
  dispatch_fifo     : queue_r;
  hold_valid        : boolean;
  hold              : kernel_t;
  completion_fifo   : event_queue_r;
  launches_left     : 0 .. LAUNCHES;
  resets_left       : 0 .. RESETS;
  clear_count       : clear_t;
  software          : software_t;
  software_count    : clear_t;
  write_only_closes : boolean;
  watched           : array [kernel_t] of boolean;

-- =============================================================================
-- Queues
-- =============================================================================

procedure push(var q : queue_r; k : kernel_t);
begin
  assert q.size < KERNELS "queue overflow";
  q.entry[q.size] := k;
  q.size := q.size + 1;
end;

procedure pop(var q : queue_r);
begin
  assert q.size > 0 "pop from an empty queue";
  for i : depth_t do
    if i < q.size - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.size := q.size - 1;
  undefine q.entry[q.size];
end;

procedure clear_queue(var q : queue_r);
begin
  undefine q.entry;
  q.size := 0;
end;

-- =============================================================================
-- Ghost bookkeeping
-- =============================================================================

function outstanding() : 0 .. 2 * KERNELS;
var n : 0 .. 2 * KERNELS;
begin
  n := 0;
  for s : slot_t do
    if tracker[s].allocated | tracker[s].held then n := n + 1; end;
  end;
  for k : kernel_t do
    if kernels[k].phase = WRITTEN | kernels[k].phase = RING then n := n + 1; end;
  end;
  return n;
end;

function owed_to(s : slot_t; g : gen_t) : count_t;
var n : count_t;
begin
  n := 0;
  for c : kernel_t do
    if kernels[c].phase != IDLE & !isundefined(kernels[c].owed) then
      if kernels[c].owed & kernels[c].parent_slot = s & kernels[c].parent_gen = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function may_complete(p : phase_t) : boolean;
begin
  return p = QUEUED | p = HELD | p = RUNNING | p = COMPLETING;
end;

function pending(p : phase_t) : boolean;
begin
  return p = RING | p = QUEUED | p = HELD;
end;

function finished(p : phase_t) : boolean;
begin
  return p = IDLE | p = RETIRED | p = DROPPED | p = FAILED | p = ABANDONED;
end;

-- Started or presented, so its completion and packets can still arrive
function may_send(k : kernel_t) : boolean;
begin
  return kernels[k].phase = HELD | kernels[k].phase = RUNNING;
end;

-- Packet order is kept as the number of accepted launches ahead instead of a
-- sequence number, so that reused kernels do not multiply the states.
procedure leave_order(k : kernel_t);
begin
  for c : kernel_t do
    if c != k & pending(kernels[c].phase) then
      if kernels[c].ahead > kernels[k].ahead then
        kernels[c].ahead := kernels[c].ahead - 1;
      end;
    end;
  end;
  undefine kernels[k].ahead;
end;

procedure finish(k : kernel_t; p : phase_t);
begin
  undefine kernels[k];
  kernels[k].phase := p;
end;

-- =============================================================================
-- Tracker
-- =============================================================================

procedure free_slot(s : slot_t);
var g : gen_t;
    h : boolean;
begin
  g := tracker[s].gen;
  h := tracker[s].held;
  undefine tracker[s];
  tracker[s].allocated := false;
  tracker[s].completed := false;
  tracker[s].held := h;
  tracker[s].gen := g;
end;

-- An abandoned launch that can still send must keep its slot held. Its
-- completion already in the completion FIFO is safe, because every later
-- launch of the slot completes behind it.
procedure release_slot(s : slot_t);
begin
  assert tracker[s].held "release of a slot that is not held";
  assert !exists k : kernel_t do
    may_send(k) & kernels[k].stale & kernels[k].slot = s
  end "held slot released while its abandoned launch can still send";
  tracker[s].held := false;
end;

-- Retire a slot and follow the cascade up through waiting parents.
procedure retire(first : slot_t);
var s    : slot_t;
    more : boolean;
    k    : kernel_t;
    w    : kernel_t;
    lv   : boolean;
    ls   : slot_t;
    lg   : gen_t;
begin
  s := first;
  more := true;
  while more do
    assert tracker[s].allocated & tracker[s].completed & tracker[s].count = 0 "retire of a slot that is not ready";
    assert owed_to(s, tracker[s].gen) = 0 "parent retired before a linked child";
    k := tracker[s].owner;
    assert kernels[k].phase = WAITING "retire of a launch that is not waiting";
    lv := tracker[s].link_valid;
    assert lv = kernels[k].linked "parent link valid bit differs from the registration";
    if lv then
      ls := tracker[s].link_slot;
      lg := tracker[s].link_gen;
      assert ls = kernels[k].parent_slot & lg = kernels[k].parent_gen "parent link differs from the packet";
      assert kernels[k].owed "linked child owes no decrement";
      w := kernels[k].writer;
    end;

    free_slot(s);
    tracker[s].gen := (tracker[s].gen + 1) % GENS;
    finish(k, RETIRED);

    more := false;
    if lv then
      if !(tracker[ls].allocated & tracker[ls].gen = lg) then
        error "decrement for a parent launch that has gone";
      end;
      assert tracker[ls].owner = w "decrement reached a slot that is not the parent";
      assert tracker[ls].count > 0 "child count underflow";
      tracker[ls].count := tracker[ls].count - 1;
      if tracker[ls].completed & tracker[ls].count = 0 then
        s := ls;
        more := true;
      end;
    end;
  end;
end;

-- Failed launch with an accepted parent link
procedure decrement(child : kernel_t; ps : slot_t; pg : gen_t);
begin
  assert kernels[child].owed "decrement from a child that owes none";
  if !(tracker[ps].allocated & tracker[ps].gen = pg) then
    error "decrement for a parent launch that has gone";
  end;
  assert tracker[ps].owner = kernels[child].writer "decrement reached a slot that is not the parent";
  assert tracker[ps].count > 0 "child count underflow";
  tracker[ps].count := tracker[ps].count - 1;
  kernels[child].owed := false;
  if tracker[ps].completed & tracker[ps].count = 0 then
    retire(ps);
  end;
end;

-- Clear of the fabric launch state. Generations advance once for every
-- allocated slot, or return to zero when both resets are asserted together.
procedure clear_launch_state(both : boolean);
begin
  for s : slot_t do
    if both then
      tracker[s].held := false;
    elsif tracker[s].allocated & !tracker[s].completed then
      tracker[s].held := true;
    end;
  end;

  for s : slot_t do
    if both then
      free_slot(s);
      tracker[s].gen := 0;
    elsif tracker[s].allocated then
      free_slot(s);
      tracker[s].gen := (tracker[s].gen + 1) % GENS;
    end;
  end;

  for i : depth_t do
    if i < ring.size then finish(ring.entry[i], ABANDONED); end;
    if i < dispatch_fifo.size then finish(dispatch_fifo.entry[i], ABANDONED); end;
    if i < completion_fifo.size then finish(completion_fifo.entry[i].sender, DROPPED); end;
  end;
  clear_queue(ring);
  clear_queue(dispatch_fifo);
  undefine completion_fifo.entry;
  completion_fifo.size := 0;

  for k : kernel_t do
    if kernels[k].phase = WAITING then
      finish(k, DROPPED);
    elsif may_complete(kernels[k].phase) then
      kernels[k].stale := true;
      kernels[k].owed := false;
    end;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- A reset may fire first, so the reset-free runs are part of the same space
-- and the deadlock check sees them with the reset spent.
startstate "power on"
begin
  for k : kernel_t do
    undefine kernels[k];
    kernels[k].phase := IDLE;
  end;
  for s : slot_t do
    undefine tracker[s];
    tracker[s].allocated := false;
    tracker[s].completed := false;
    tracker[s].held := false;
    tracker[s].gen := 0;
  end;
  clear_queue(stream);
  clear_queue(ring);
  clear_queue(dispatch_fifo);
  undefine completion_fifo.entry;
  completion_fifo.size := 0;
  hold_valid := false;
  undefine hold;
  launches_left := LAUNCHES;
  resets_left := RESETS;
  clear_count := 0;
  software := SOFTWARE_IDLE;
  undefine software_count;
  write_only_closes := true;
  for k : kernel_t do
    watched[k] := false;
  end;
end;

-- =============================================================================
-- Packet writers
-- =============================================================================

-- Software keeps allocated and held slots plus launches not yet materialized
-- within the slot count, or a full set of waiting parents can never be freed.
-- A finished kernel is written again as a new launch while launches remain.
ruleset k : kernel_t do
  rule "host writes a root packet"
    finished(kernels[k].phase) & launches_left > 0 & outstanding() < SLOTS
  ==>
  begin
    undefine kernels[k];
    launches_left := launches_left - 1;
    watched[k] := false;
    kernels[k].phase := WRITTEN;
    kernels[k].has_parent := false;
    kernels[k].stale := false;
    push(stream, k);
  end;
end;

ruleset j : kernel_t; k : kernel_t do
  rule "kernel writes a child packet"
    kernels[j].phase = RUNNING & finished(kernels[k].phase) & launches_left > 0
    & outstanding() < SLOTS
  ==>
  begin
    undefine kernels[k];
    launches_left := launches_left - 1;
    watched[k] := false;
    kernels[k].phase := WRITTEN;
    kernels[k].writer := j;
    kernels[k].has_parent := true;
    kernels[k].parent_slot := kernels[j].slot;
    kernels[k].parent_gen := kernels[j].gen;
    kernels[k].stale := false;
    push(stream, k);
  end;
end;

-- =============================================================================
-- Ingress and child registration
-- =============================================================================

-- The resolver's outcome (bad pointer, read error) is fixed per packet here
-- so that a failure cannot stand in for a launch stuck without a slot.
ruleset fails : boolean do
rule "ingress accepts a packet"
  stream.size > 0
==>
var k  : kernel_t;
    ps : slot_t;
    pg : gen_t;
    w  : kernel_t;
begin
  k := stream.entry[0];
  pop(stream);
  push(ring, k);
  kernels[k].ahead := 0;
  for c : kernel_t do
    if pending(kernels[c].phase) then
      kernels[k].ahead := kernels[k].ahead + 1;
    end;
  end;
  kernels[k].phase := RING;
  kernels[k].linked := false;
  kernels[k].owed := false;
  kernels[k].fails := fails;

  if kernels[k].has_parent then
    ps := kernels[k].parent_slot;
    pg := kernels[k].parent_gen;
    w := kernels[k].writer;
    assert kernels[w].phase = RUNNING "child packet accepted after its writer completed";
    if tracker[ps].allocated & tracker[ps].gen = pg & !tracker[ps].completed then
      assert tracker[ps].owner = w "registration accepted by a slot that is not the parent";
      assert !kernels[w].stale "registration accepted for a cleared launch";
      tracker[ps].count := tracker[ps].count + 1;
      kernels[k].linked := true;
      kernels[k].owed := true;
    else
      assert kernels[w].stale "registration of a live parent dropped";
    end;
  end;
end;
end;

-- =============================================================================
-- Materializer
-- =============================================================================

rule "materializer takes the ring head"
    ring.size > 0
    & (kernels[ring.entry[0]].fails
       | exists s : slot_t do !tracker[s].allocated & !tracker[s].held end)
  ==>
  var k : kernel_t;
      s : slot_t;
      found : boolean;
  begin
    k := ring.entry[0];
    pop(ring);

    if kernels[k].fails then
      if kernels[k].linked then
        decrement(k, kernels[k].parent_slot, kernels[k].parent_gen);
      end;
      leave_order(k);
      finish(k, FAILED);
    else
      found := false;
      for i : slot_t do
        if !found & !tracker[i].allocated & !tracker[i].held then
          s := i;
          found := true;
        end;
      end;
      assert !exists c : kernel_t do
        c != k & may_complete(kernels[c].phase) & kernels[c].slot = s & kernels[c].gen = tracker[s].gen
      end "slot and generation handed out twice";

      tracker[s].allocated := true;
      tracker[s].completed := false;
      tracker[s].count := 0;
      tracker[s].owner := k;
      tracker[s].link_valid := kernels[k].linked;
      if kernels[k].linked then
        tracker[s].link_slot := kernels[k].parent_slot;
        tracker[s].link_gen := kernels[k].parent_gen;
      end;
      kernels[k].slot := s;
      kernels[k].gen := tracker[s].gen;
      kernels[k].phase := QUEUED;
      push(dispatch_fifo, k);
    end;
  end;

-- =============================================================================
-- Dispatch path
-- =============================================================================

rule "formatter loads the hold register"
  dispatch_fifo.size > 0 & !hold_valid
==>
begin
  hold := dispatch_fifo.entry[0];
  hold_valid := true;
  pop(dispatch_fifo);
  kernels[hold].phase := HELD;
end;

rule "dispatcher takes the held launch"
  hold_valid
==>
begin
  assert kernels[hold].ahead = 0 "launch dispatched out of packet order";
  cover "formatter finishes a dispatch after a fabric reset" kernels[hold].stale;
  leave_order(hold);
  kernels[hold].phase := RUNNING;
  hold_valid := false;
  undefine hold;
end;

-- =============================================================================
-- Completions
-- =============================================================================

-- A kernel sends its completion only after the packet stream has accepted
-- every packet it wrote.
ruleset k : kernel_t do
  rule "kernel completes"
    kernels[k].phase = RUNNING
    & !exists c : kernel_t do
        kernels[c].phase = WRITTEN & kernels[c].has_parent & kernels[c].writer = k
      end
  ==>
  var n : depth_t;
  begin
    n := completion_fifo.size;
    assert n < KERNELS "completion FIFO overflow";
    completion_fifo.entry[n].slot := kernels[k].slot;
    completion_fifo.entry[n].gen := kernels[k].gen;
    completion_fifo.entry[n].sender := k;
    completion_fifo.size := n + 1;
    kernels[k].phase := COMPLETING;
  end;
end;

rule "tracker takes a completion"
  completion_fifo.size > 0
==>
var e : event_r;
begin
  e := completion_fifo.entry[0];
  for i : depth_t do
    if i < completion_fifo.size - 1 then
      completion_fifo.entry[i] := completion_fifo.entry[i + 1];
    end;
  end;
  completion_fifo.size := completion_fifo.size - 1;
  undefine completion_fifo.entry[completion_fifo.size];

  if tracker[e.slot].allocated & tracker[e.slot].gen = e.gen & !tracker[e.slot].completed then
    assert tracker[e.slot].owner = e.sender "completion retired a launch it does not own";
    assert !kernels[e.sender].stale "completion of a cleared launch accepted";
    tracker[e.slot].completed := true;
    kernels[e.sender].phase := WAITING;
    if tracker[e.slot].count = 0 then
      retire(e.slot);
    end;
  else
    assert kernels[e.sender].stale "completion of a live launch dropped";
    if tracker[e.slot].held & (e.gen + 1) % GENS = tracker[e.slot].gen then
      cover "held slot released by the abandoned completion" true;
      release_slot(e.slot);
    end;
    finish(e.sender, DROPPED);
  end;
end;

-- =============================================================================
-- Resets
-- =============================================================================

-- Fabric reset alone: the formatter keeps presenting the launch it holds and
-- finishes it after the clear. A formatter load just before the clear stands
-- for the one more load that the formatter can make after the pin falls.
rule "fabric reset alone"
  resets_left > 0
==>
begin
  cover "fabric reset while a slot is held" exists s : slot_t do tracker[s].held end;
  resets_left := resets_left - 1;
  clear_launch_state(false);
  clear_count := (clear_count + 1) % COUNTS;
end;

-- Dispatch reset alone: the held launch is dropped with disp_valid.
rule "dispatch reset alone"
  resets_left > 0
==>
begin
  cover "dispatch reset while a slot is held" exists s : slot_t do tracker[s].held end;
  resets_left := resets_left - 1;
  clear_launch_state(false);
  clear_count := (clear_count + 1) % COUNTS;
  if hold_valid then
    finish(hold, ABANDONED);
    hold_valid := false;
    undefine hold;
  end;
end;

-- Both resets together also reset the dispatcher and every running kernel.
-- They leave the release window open with its count of clears at 256, as
-- power-up does, because the clear count restarts and a count read before
-- them could match again.
ruleset count_after : 0 .. 1 do
rule "both resets together"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_launch_state(true);
  clear_count := count_after;
  write_only_closes := true;
  if hold_valid then
    finish(hold, ABANDONED);
    hold_valid := false;
    undefine hold;
  end;
  for k : kernel_t do
    if !finished(kernels[k].phase) then
      finish(k, ABANDONED);
    end;
  end;
  clear_queue(stream);
end;
end;

-- =============================================================================
-- Software release
-- =============================================================================

-- Each clear is atomic here, so the count is always read after it ends. A
-- later reset may fire at any step, and the stale count is then ignored.
-- Power-up and both resets leave the window open at 256 clears, and a read
-- then changes nothing. The next write only closes the window, and the agent
-- starts again from the read.
rule "software reads the clear count"
  software = SOFTWARE_IDLE & exists s : slot_t do tracker[s].held end
==>
begin
  software := SOFTWARE_COUNTED;
  software_count := clear_count;
end;

rule "software takes the started kernels from the dispatcher"
  software = SOFTWARE_COUNTED
==>
begin
  software := SOFTWARE_WAITING;
  for k : kernel_t do
    watched[k] := may_send(k);
  end;
end;

rule "software writes the count to RELEASE"
  software = SOFTWARE_WAITING
  & forall k : kernel_t do watched[k] -> !may_send(k) end
==>
begin
  if write_only_closes then
    cover "release write only closes the window" exists s : slot_t do tracker[s].held end;
  elsif software_count = clear_count then
    for s : slot_t do
      if tracker[s].held then
        cover "held slot released by software" true;
        release_slot(s);
      end;
    end;
  else
    cover "release ignored after a later clear" exists s : slot_t do tracker[s].held end;
  end;
  write_only_closes := false;
  software := SOFTWARE_IDLE;
  undefine software_count;
  for k : kernel_t do
    watched[k] := false;
  end;
end;

-- =============================================================================
-- End of run
-- =============================================================================

-- The only state without a move. Anything else that stops is a deadlock.
rule "all launches finished"
  forall k : kernel_t do finished(kernels[k].phase) end
  & forall s : slot_t do !tracker[s].allocated end
==>
begin
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "child count equals linked children"
  forall s : slot_t do
    tracker[s].allocated -> tracker[s].count = owed_to(s, tracker[s].gen)
  end;

invariant "owed decrement names the parent launch"
  forall c : kernel_t do
    (kernels[c].phase != IDLE & !isundefined(kernels[c].owed)) ->
      (kernels[c].owed ->
        (tracker[kernels[c].parent_slot].allocated
         & tracker[kernels[c].parent_slot].gen = kernels[c].parent_gen
         & tracker[kernels[c].parent_slot].owner = kernels[c].writer))
  end;

invariant "one owner per allocated slot"
  forall s : slot_t do
    tracker[s].allocated ->
      (kernels[tracker[s].owner].slot = s & kernels[tracker[s].owner].gen = tracker[s].gen
       & !kernels[tracker[s].owner].stale)
  end;

invariant "held slot is not allocated"
  forall s : slot_t do
    tracker[s].held -> !tracker[s].allocated
  end;

invariant "slot and generation of an abandoned launch not reused"
  forall k : kernel_t do
    (may_complete(kernels[k].phase) & kernels[k].stale) ->
      !(tracker[kernels[k].slot].allocated & tracker[kernels[k].slot].gen = kernels[k].gen)
  end;

invariant "live launches hold distinct slot generations"
  forall a : kernel_t do forall b : kernel_t do
    (a != b & may_complete(kernels[a].phase) & may_complete(kernels[b].phase)) ->
      !(kernels[a].slot = kernels[b].slot & kernels[a].gen = kernels[b].gen)
  end end;

-- =============================================================================
-- Coverage
-- =============================================================================

cover "stale completion dropped after the slot was reused"
  exists k : kernel_t do
    kernels[k].phase = COMPLETING & kernels[k].stale
    & tracker[kernels[k].slot].allocated
  end;

cover "child of a cleared parent launched as a root"
  exists k : kernel_t do
    kernels[k].phase = RUNNING & kernels[k].has_parent & !kernels[k].linked
  end;

cover "two waiting parents in a chain"
  exists a : kernel_t do exists b : kernel_t do
    kernels[a].phase = WAITING & kernels[b].phase = WAITING
    & kernels[b].has_parent & kernels[b].writer = a
  end end;

cover "failed child owes its parent"
  exists k : kernel_t do
    kernels[k].phase = RING & kernels[k].linked
    & kernels[kernels[k].writer].phase = WAITING
  end;

cover "every slot allocated"
  forall s : slot_t do tracker[s].allocated end;
