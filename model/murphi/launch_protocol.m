-- -----------------------------------------------------------------------------
-- launch_protocol.m -- launch and completion message protocol
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLOTS   : 3;
  KERNELS : 3;
  GENS    : 4;
  HOST    : KERNELS;

type
  slot_t   : 0 .. SLOTS - 1;
  gen_t    : 0 .. GENS - 1;
  kernel_t : 0 .. KERNELS - 1;
  writer_t : 0 .. KERNELS;
  count_t  : 0 .. KERNELS;
  depth_t  : 0 .. KERNELS;
  seq_t    : 0 .. KERNELS - 1;
  order_t  : -1 .. KERNELS - 1;

  -- A kernel moves down this list and never back.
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
    writer      : writer_t;
    has_parent  : boolean;
    parent_slot : slot_t;
    parent_gen  : gen_t;
    linked      : boolean;
    owed        : boolean;
    slot        : slot_t;
    gen         : gen_t;
    seq         : seq_t;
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

-- =============================================================================
-- State
-- =============================================================================

var
  kernels         : array [kernel_t] of kernel_r;
  tracker         : array [slot_t] of tracker_r;
  stream          : queue_r;
  ring            : queue_r;
  dispatch_fifo   : queue_r;
  hold_valid      : boolean;
  hold            : kernel_t;
  completion_fifo : event_queue_r;
  next_seq        : depth_t;
  last_dispatched : order_t;
  resets_left     : 0 .. 1;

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
    if tracker[s].allocated then n := n + 1; end;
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
begin
  g := tracker[s].gen;
  undefine tracker[s];
  tracker[s].allocated := false;
  tracker[s].completed := false;
  tracker[s].gen := g;
end;

-- Retire a slot and follow the cascade up through waiting parents.
procedure retire(first : slot_t);
var s    : slot_t;
    more : boolean;
    k    : kernel_t;
    w    : writer_t;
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
    tracker[s].gen := 0;
  end;
  clear_queue(stream);
  clear_queue(ring);
  clear_queue(dispatch_fifo);
  undefine completion_fifo.entry;
  completion_fifo.size := 0;
  hold_valid := false;
  undefine hold;
  next_seq := 0;
  last_dispatched := -1;
  resets_left := 1;
end;

-- =============================================================================
-- Packet writers
-- =============================================================================

-- Software keeps allocated slots plus launches not yet materialized within
-- the slot count, or a full set of waiting parents can never be freed.
ruleset k : kernel_t do
  rule "host writes a root packet"
    kernels[k].phase = IDLE & outstanding() < SLOTS
  ==>
  begin
    kernels[k].phase := WRITTEN;
    kernels[k].writer := HOST;
    kernels[k].has_parent := false;
    kernels[k].stale := false;
    push(stream, k);
  end;
end;

ruleset j : kernel_t; k : kernel_t do
  rule "kernel writes a child packet"
    kernels[j].phase = RUNNING & kernels[k].phase = IDLE & outstanding() < SLOTS
  ==>
  begin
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
  kernels[k].phase := RING;
  kernels[k].seq := next_seq;
  next_seq := next_seq + 1;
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
    & (kernels[ring.entry[0]].fails | exists s : slot_t do !tracker[s].allocated end)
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
      finish(k, FAILED);
    else
      found := false;
      for i : slot_t do
        if !found & !tracker[i].allocated then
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
  assert kernels[hold].seq > last_dispatched "launch dispatched out of packet order";
  last_dispatched := kernels[hold].seq;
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
    & !exists c : kernel_t do kernels[c].phase = WRITTEN & kernels[c].writer = k end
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
    finish(e.sender, DROPPED);
  end;
end;

-- =============================================================================
-- Resets
-- =============================================================================

-- Fabric reset alone: the formatter keeps presenting the launch it holds.
rule "fabric reset alone"
  resets_left > 0
==>
begin
  resets_left := 0;
  clear_launch_state(false);
end;

-- Dispatch reset alone: the held launch is dropped with disp_valid.
rule "dispatch reset alone"
  resets_left > 0
==>
begin
  resets_left := 0;
  clear_launch_state(false);
  if hold_valid then
    finish(hold, ABANDONED);
    hold_valid := false;
    undefine hold;
  end;
end;

-- Both resets together also reset the dispatcher and every running kernel.
rule "both resets together"
  resets_left > 0
==>
begin
  resets_left := 0;
  clear_launch_state(true);
  if hold_valid then
    finish(hold, ABANDONED);
    hold_valid := false;
    undefine hold;
  end;
  for k : kernel_t do
    if kernels[k].phase != IDLE & kernels[k].phase != RETIRED & kernels[k].phase != DROPPED
       & kernels[k].phase != FAILED & kernels[k].phase != ABANDONED then
      finish(k, ABANDONED);
    end;
  end;
  clear_queue(stream);
end;

-- =============================================================================
-- End of run
-- =============================================================================

-- The only state without a move. Anything else that stops is a deadlock.
rule "all launches finished"
  forall k : kernel_t do
    kernels[k].phase = RETIRED | kernels[k].phase = DROPPED
    | kernels[k].phase = FAILED | kernels[k].phase = ABANDONED
  end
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

invariant "live launches hold distinct slot generations"
  forall a : kernel_t do forall b : kernel_t do
    (a < b & may_complete(kernels[a].phase) & may_complete(kernels[b].phase)) ->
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
    kernels[a].phase = WAITING & kernels[b].phase = WAITING & kernels[b].writer = a
  end end;

cover "failed child owes its parent"
  exists k : kernel_t do
    kernels[k].phase = RING & kernels[k].linked
    & kernels[kernels[k].writer].phase = WAITING
  end;

cover "every slot allocated"
  forall s : slot_t do tracker[s].allocated end;
