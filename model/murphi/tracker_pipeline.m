-- -----------------------------------------------------------------------------
-- tracker_pipeline.m -- completion tracker, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLOTS      : 4;
  KERNELS    : 4;
  GENS       : 4;
  DEPTH      : 4;
  TAKE_LIMIT : 2;
  HOST       : KERNELS;
  NOBODY     : KERNELS + 1;

type
  slot_t   : 0 .. SLOTS - 1;
  gen_t    : 0 .. GENS - 1;
  kernel_t : 0 .. KERNELS - 1;
  writer_t : 0 .. KERNELS;
  choice_t : 0 .. KERNELS + 1;
  count_t  : 0 .. KERNELS - 1;
  sum_t    : -1 .. KERNELS;
  ring_t   : 0 .. KERNELS;
  depth_t  : 0 .. DEPTH;
  push_t   : 0 .. DEPTH + 2;

  phase_t : enum {
    IDLE,
    REGISTERING,  -- in the ring, registration not yet sent
    CHECKING,     -- registration in the tracker's input register
    READY,        -- in the ring, registration done
    RUNNING,      -- slot taken, kernel dispatched or on its way
    COMPLETING,   -- completion event in the FIFO or the input register
    WAITING,      -- completed, slot not yet retired
    RETIRING,     -- retire issued, parent link on its way to a decrement
    FAILING,      -- failed launch, decrement in the input register
    RETIRED,
    FAILED,
    DROPPED,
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
    fails       : boolean;
    slot        : slot_t;
    gen         : gen_t;
    stale       : boolean;
  end;

  slot_r : record
    allocated : boolean;
    completed : boolean;
    count     : count_t;
    gen       : gen_t;
    owner     : kernel_t;
  end;

  link_r : record
    valid : boolean;
    slot  : slot_t;
    gen   : gen_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  kernels      : array [kernel_t] of kernel_r;
  state        : array [slot_t] of slot_r;
  macro        : array [slot_t] of link_r;

  ring         : array [ring_t] of kernel_t;
  ring_size    : ring_t;
  fifo         : array [ring_t] of kernel_t;
  fifo_size    : ring_t;

  -- event input registers
  reg_q        : choice_t;
  cmpl_q       : choice_t;
  dec_q        : choice_t;
  dec_q_slot   : slot_t;
  dec_q_gen    : gen_t;

  retire_queue : array [depth_t] of slot_t;
  retire_size  : depth_t;

  -- allocation write register
  write_full   : boolean;
  write_fresh  : boolean;
  write_slot   : slot_t;
  write_link   : link_r;
  write_kernel : kernel_t;

  -- macro input registers and read data stages
  mac_enable   : boolean;
  mac_write    : boolean;
  mac_slot     : slot_t;
  mac_data     : link_r;
  read_first   : choice_t;
  read_second  : choice_t;
  read_data    : link_r;

  pick_valid   : boolean;
  pick_slot    : slot_t;
  pick_gen     : gen_t;

  clears_left  : 0 .. 1;

-- =============================================================================
-- Helpers
-- =============================================================================

function final(p : phase_t) : boolean;
begin
  return p = RETIRED | p = FAILED | p = DROPPED | p = ABANDONED;
end;

function holds_slot(p : phase_t) : boolean;
begin
  return p = RUNNING | p = COMPLETING | p = WAITING;
end;

procedure finish(k : kernel_t; p : phase_t);
begin
  undefine kernels[k];
  kernels[k].phase := p;
end;

function owed_to(s : slot_t; g : gen_t) : sum_t;
var n : sum_t;
begin
  n := 0;
  for c : kernel_t do
    if !final(kernels[c].phase) & !isundefined(kernels[c].owed) then
      if kernels[c].owed & kernels[c].parent_slot = s & kernels[c].parent_gen = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function outstanding() : 0 .. 2 * KERNELS;
var n : 0 .. 2 * KERNELS;
begin
  n := ring_size;
  for s : slot_t do
    if state[s].allocated then n := n + 1; end;
  end;
  if write_fresh then n := n + 1; end;
  return n;
end;

function lowest_idle() : choice_t;
begin
  for k : kernel_t do
    if kernels[k].phase = IDLE then return k; end;
  end;
  return NOBODY;
end;

-- Oldest unsent registration in ring order
function registration_head() : choice_t;
begin
  for i : ring_t do
    if i < ring_size then
      if kernels[ring[i]].phase = REGISTERING then return ring[i]; end;
    end;
  end;
  return NOBODY;
end;

-- A parent may send its completion once every child registration has been
-- sent to the tracker, at the latest in the same cycle.
function may_complete(j : kernel_t; reg_go : boolean) : boolean;
var head : choice_t;
begin
  if kernels[j].phase != RUNNING then return false; end;
  head := registration_head();
  for c : kernel_t do
    if kernels[c].phase = REGISTERING & kernels[c].writer = j then
      if !(reg_go & c = head) then return false; end;
    end;
  end;
  return true;
end;

function queued(s : slot_t) : boolean;
begin
  for i : depth_t do
    if i < retire_size then
      if retire_queue[i] = s then return true; end;
    end;
  end;
  return false;
end;

procedure free_slot(s : slot_t);
var g : gen_t;
begin
  g := state[s].gen;
  undefine state[s];
  state[s].allocated := false;
  state[s].completed := false;
  state[s].gen := g;
end;

procedure ring_pop();
begin
  for i : ring_t do
    if i + 1 < ring_size then ring[i] := ring[i + 1]; end;
  end;
  ring_size := ring_size - 1;
  undefine ring[ring_size];
end;

procedure clear_pipeline();
begin
  reg_q := NOBODY;
  cmpl_q := NOBODY;
  dec_q := NOBODY;
  undefine dec_q_slot;
  undefine dec_q_gen;
  undefine retire_queue;
  retire_size := 0;
  write_full := false;
  write_fresh := false;
  undefine write_slot;
  undefine write_link;
  undefine write_kernel;
  mac_enable := false;
  mac_write := false;
  undefine mac_slot;
  undefine mac_data;
  read_first := NOBODY;
  read_second := NOBODY;
  undefine read_data;
  pick_valid := false;
  undefine pick_slot;
  undefine pick_gen;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "power on"
begin
  for k : kernel_t do
    finish(k, IDLE);
  end;
  for s : slot_t do
    undefine state[s];
    state[s].allocated := false;
    state[s].completed := false;
    state[s].gen := 0;
  end;
  undefine macro;
  undefine ring;
  ring_size := 0;
  undefine fifo;
  fifo_size := 0;
  clear_pipeline();
  clears_left := 1;
end;

-- =============================================================================
-- Launch state clear
-- =============================================================================

-- Every allocated generation advances and the pipeline empties. A launch
-- whose slot was taken in the previous cycle is not yet allocated and is
-- still inside the materializer, so it is abandoned with its old generation.
rule "launch state clear"
  clears_left > 0
==>
begin
  clears_left := 0;
  for s : slot_t do
    if state[s].allocated then
      free_slot(s);
      state[s].gen := (state[s].gen + 1) % GENS;
    end;
  end;
  undefine macro;

  if write_fresh then
    finish(write_kernel, ABANDONED);
  end;
  for i : ring_t do
    if i < ring_size then finish(ring[i], ABANDONED); end;
    if i < fifo_size then finish(fifo[i], DROPPED); end;
  end;
  undefine ring;
  ring_size := 0;
  undefine fifo;
  fifo_size := 0;

  for k : kernel_t do
    if kernels[k].phase = COMPLETING | kernels[k].phase = WAITING
       | kernels[k].phase = RETIRING then
      finish(k, DROPPED);
    elsif kernels[k].phase = FAILING then
      finish(k, FAILED);
    elsif kernels[k].phase = RUNNING then
      kernels[k].stale := true;
      kernels[k].owed := false;
    end;
  end;

  clear_pipeline();
end;

-- =============================================================================
-- One clk_fab cycle
-- =============================================================================

-- Environment choices for the cycle: who writes a packet and whether it will
-- fail in the resolver, whether the oldest registration is sent, which kernel
-- sends its completion, and whether the materializer acts on the ring head.
ruleset writer : choice_t; fails : boolean; reg_go : boolean; sender : choice_t; mat_go : boolean do
rule "clock"
  (!fails | writer != NOBODY)
  & (writer = NOBODY
     | (lowest_idle() != NOBODY & outstanding() < SLOTS
        & (writer = HOST | kernels[writer].phase = RUNNING)))
  & (!reg_go | registration_head() != NOBODY)
  & (sender = NOBODY | (sender != HOST & sender != writer & may_complete(sender, reg_go)))
  & (!mat_go | (ring_size > 0 & kernels[ring[0]].phase = READY))
==>
var
  was_allocated : array [slot_t] of boolean;
  retire        : boolean;
  retire_slot   : slot_t;
  retire_kernel : kernel_t;
  write         : boolean;
  reg_hit       : boolean;
  reg_slot      : slot_t;
  cmpl_hit      : boolean;
  cmpl_slot     : slot_t;
  dec_hit       : boolean;
  r, c, d       : boolean;
  count_next    : sum_t;
  idle_next     : boolean;
  pushes        : array [0 .. 1] of slot_t;
  push_count    : 0 .. 2;
  new_size      : push_t;
  cmpl_take     : boolean;
  fail_valid    : boolean;
  fail_take     : boolean;
  next_dec      : choice_t;
  next_dec_slot : slot_t;
  next_dec_gen  : gen_t;
  next_data     : link_r;
  alloc_avail   : boolean;
  take          : boolean;
  head          : kernel_t;
  head_fails    : boolean;
  target        : choice_t;
  found         : boolean;
  size_at_start : depth_t;
  write_fresh_at_start : boolean;
  write_slot_at_start  : slot_t;
begin
  for s : slot_t do
    was_allocated[s] := state[s].allocated;
  end;
  size_at_start := retire_size;
  head_fails := false;
  if mat_go then
    head := ring[0];
    head_fails := kernels[head].fails;
  end;
  write_fresh_at_start := write_fresh;
  if write_fresh then write_slot_at_start := write_slot; end;

  -- Completion FIFO write
  if sender != NOBODY then
    assert fifo_size < KERNELS "completion FIFO overflow";
    fifo[fifo_size] := sender;
    fifo_size := fifo_size + 1;
    kernels[sender].phase := COMPLETING;
  end;

  -- Macro port. The queue head waits while the write register holds the
  -- same slot, because its read would return the previous launch's link.
  retire := false;
  if retire_size > 0 then
    retire_slot := retire_queue[0];
    retire := !(write_full & write_slot = retire_slot);
  end;
  write := write_full & !retire;

  -- ---------------------------------------------------------------------------
  -- Registered events, checked on the state at the start of the cycle
  -- ---------------------------------------------------------------------------

  reg_hit := false;
  if reg_q != NOBODY then
    alias k : kernels[reg_q] do
      reg_slot := k.parent_slot;
      if state[reg_slot].allocated & !state[reg_slot].completed & state[reg_slot].gen = k.parent_gen then
        assert state[reg_slot].owner = k.writer "registration accepted by a slot that is not the parent";
        assert !kernels[k.writer].stale "registration accepted for a cleared launch";
        reg_hit := true;
      else
        assert kernels[k.writer].stale "registration of a live parent dropped";
      end;
    end;
  end;

  cmpl_hit := false;
  if cmpl_q != NOBODY then
    alias k : kernels[cmpl_q] do
      cmpl_slot := k.slot;
      if state[cmpl_slot].allocated & !state[cmpl_slot].completed & state[cmpl_slot].gen = k.gen then
        assert state[cmpl_slot].owner = cmpl_q "completion accepted for a launch it does not own";
        assert !k.stale "completion of a cleared launch accepted";
        cmpl_hit := true;
      else
        assert k.stale "completion of a live launch dropped";
      end;
    end;
  end;

  dec_hit := false;
  if dec_q != NOBODY then
    if !(state[dec_q_slot].allocated & state[dec_q_slot].gen = dec_q_gen) then
      error "decrement for a parent launch that has gone";
    end;
    assert state[dec_q_slot].owner = kernels[dec_q].writer "decrement reached a slot that is not the parent";
    assert kernels[dec_q].owed "decrement from a child that owes none";
    dec_hit := true;
  end;

  if retire then
    assert !(reg_hit & reg_slot = retire_slot) & !(cmpl_hit & cmpl_slot = retire_slot)
           & !(dec_hit & dec_q_slot = retire_slot) "event lost on a retiring slot";
    assert state[retire_slot].allocated & state[retire_slot].completed & state[retire_slot].count = 0
      "retire of a slot that is not ready";
    assert owed_to(retire_slot, state[retire_slot].gen) = 0 "parent retired before a linked child";
    retire_kernel := state[retire_slot].owner;
    assert kernels[retire_kernel].phase = WAITING "retire of a launch that is not waiting";
  end;
  if write_fresh then
    assert !(reg_hit & reg_slot = write_slot) & !(cmpl_hit & cmpl_slot = write_slot)
           & !(dec_hit & dec_q_slot = write_slot) "event lost on a slot being allocated";
  end;

  -- Collisions that the run must reach
  cover "registration, completion and decrement on one slot"
    reg_hit & cmpl_hit & dec_hit & reg_slot = dec_q_slot & cmpl_slot = dec_q_slot;
  cover "registration and decrement on one slot"
    reg_hit & dec_hit & reg_slot = dec_q_slot;
  cover "completion and decrement on one slot"
    cmpl_hit & dec_hit & cmpl_slot = dec_q_slot;
  cover "retire read held by a pending allocation write"
    retire_size > 0 & !retire;
  cover "allocation write held by a retire read"
    write_full & retire;
  cover "stale completion dropped"
    cmpl_q != NOBODY & !cmpl_hit;
  cover "registration dropped"
    reg_q != NOBODY & !reg_hit;

  -- ---------------------------------------------------------------------------
  -- Slot state: retire, then allocation, then the combined events
  -- ---------------------------------------------------------------------------

  push_count := 0;
  for s : slot_t do
    r := reg_hit & reg_slot = s;
    c := cmpl_hit & cmpl_slot = s;
    d := dec_hit & dec_q_slot = s;
    if retire & s = retire_slot then
      free_slot(s);
      state[s].gen := (state[s].gen + 1) % GENS;
    elsif write_fresh & s = write_slot then
      assert !state[s].allocated "slot allocated twice";
      state[s].allocated := true;
      state[s].completed := false;
      state[s].count := 0;
      state[s].owner := write_kernel;
    elsif state[s].allocated then
      count_next := state[s].count;
      if r then count_next := count_next + 1; end;
      if d then count_next := count_next - 1; end;
      assert count_next >= 0 "child count underflow";
      state[s].count := count_next;
      if c then state[s].completed := true; end;
      idle_next := state[s].completed & count_next = 0;
      if (c | d) & idle_next then
        cover "two retires join the queue in one cycle" push_count = 1;
        cover "cascade retire from a decrement" d & !c;
        pushes[push_count] := s;
        push_count := push_count + 1;
      end;
    end;
  end;

  -- Retire queue: pop the head, then the completion and decrement pushes
  new_size := retire_size;
  if retire then
    for i : depth_t do
      if i + 1 < retire_size then retire_queue[i] := retire_queue[i + 1]; end;
    end;
    new_size := new_size - 1;
    undefine retire_queue[new_size];
  end;
  for i : 0 .. 1 do
    if i < push_count then
      assert new_size < DEPTH "retire queue overflow";
      retire_queue[new_size] := pushes[i];
      new_size := new_size + 1;
    end;
  end;
  retire_size := new_size;

  -- Ghost side of the applied events
  if reg_q != NOBODY then
    kernels[reg_q].phase := READY;
    kernels[reg_q].linked := reg_hit;
    kernels[reg_q].owed := reg_hit;
  end;
  if cmpl_q != NOBODY then
    if cmpl_hit then
      kernels[cmpl_q].phase := WAITING;
    else
      finish(cmpl_q, DROPPED);
    end;
  end;
  if dec_q != NOBODY then
    kernels[dec_q].owed := false;
    if kernels[dec_q].phase = FAILING then
      finish(dec_q, FAILED);
    else
      assert kernels[dec_q].phase = RETIRING "decrement from a launch that is not retiring";
      finish(dec_q, RETIRED);
    end;
  end;
  if retire then
    kernels[retire_kernel].phase := RETIRING;
  end;

  -- ---------------------------------------------------------------------------
  -- Next input registers
  -- ---------------------------------------------------------------------------

  -- A returning link takes the decrement register, so a failed launch waits.
  next_dec := NOBODY;
  fail_valid := mat_go & head_fails & kernels[head].linked;
  fail_take := fail_valid & read_second = NOBODY;
  cover "failed-launch decrement held by a returning link" fail_valid & !fail_take;
  if read_second != NOBODY then
    alias k : kernels[read_second] do
      assert read_data.valid = k.linked "parent link valid bit differs from the registration";
      if read_data.valid then
        assert read_data.slot = k.parent_slot & read_data.gen = k.parent_gen "parent link differs from the packet";
        next_dec := read_second;
        next_dec_slot := read_data.slot;
        next_dec_gen := read_data.gen;
      else
        finish(read_second, RETIRED);
      end;
    end;
  elsif fail_take then
    next_dec := head;
    next_dec_slot := kernels[head].parent_slot;
    next_dec_gen := kernels[head].parent_gen;
    kernels[head].phase := FAILING;
    ring_pop();
  end;
  if mat_go & head_fails & !fail_valid then
    finish(head, FAILED);
    ring_pop();
  end;

  -- A completion is taken only while the retire queue can absorb it and a
  -- decrement in every later cycle.
  cmpl_take := false;
  if fifo_size > 0 then
    if cmpl_q = NOBODY then
      cmpl_take := size_at_start <= TAKE_LIMIT;
    else
      cmpl_take := size_at_start + 1 <= TAKE_LIMIT;
    end;
  end;

  reg_q := NOBODY;
  if reg_go then
    reg_q := registration_head();
    kernels[reg_q].phase := CHECKING;
  end;

  cmpl_q := NOBODY;
  if cmpl_take then
    cmpl_q := fifo[0];
    for i : ring_t do
      if i + 1 < fifo_size then fifo[i] := fifo[i + 1]; end;
    end;
    fifo_size := fifo_size - 1;
    undefine fifo[fifo_size];
  end;

  dec_q := next_dec;
  if next_dec != NOBODY then
    dec_q_slot := next_dec_slot;
    dec_q_gen := next_dec_gen;
  else
    undefine dec_q_slot;
    undefine dec_q_gen;
  end;

  -- ---------------------------------------------------------------------------
  -- Macro access and its input registers
  -- ---------------------------------------------------------------------------

  -- The access decided in the previous cycle happens at the end of this one.
  undefine next_data;
  if mac_enable & mac_write then
    macro[mac_slot] := mac_data;
  elsif mac_enable then
    assert read_first != NOBODY "macro read with no retire behind it";
    assert !isundefined(macro[mac_slot].valid) "retire read before the allocation write";
    next_data := macro[mac_slot];
    undefine macro[mac_slot];
  end;

  read_second := read_first;
  if read_first != NOBODY then
    read_data := next_data;
  else
    undefine read_data;
  end;

  read_first := NOBODY;
  mac_enable := retire | write;
  mac_write := write;
  undefine mac_slot;
  undefine mac_data;
  if retire then
    read_first := retire_kernel;
    mac_slot := retire_slot;
  elsif write then
    mac_slot := write_slot;
    mac_data := write_link;
  end;

  -- ---------------------------------------------------------------------------
  -- Allocation
  -- ---------------------------------------------------------------------------

  alloc_avail := pick_valid & !write_full;
  take := mat_go & !head_fails & alloc_avail;
  cover "materializer waits for an allocation offer" mat_go & !head_fails & !alloc_avail;

  if take then
    assert !was_allocated[pick_slot] & !(write_fresh & write_slot = pick_slot) "slot allocated twice";
    assert pick_gen = state[pick_slot].gen "offered generation is out of date";
    write_full := true;
    write_fresh := true;
    write_slot := pick_slot;
    write_kernel := head;
    write_link.valid := kernels[head].linked;
    if kernels[head].linked then
      write_link.slot := kernels[head].parent_slot;
      write_link.gen := kernels[head].parent_gen;
    else
      undefine write_link.slot;
      undefine write_link.gen;
    end;
    kernels[head].slot := pick_slot;
    kernels[head].gen := pick_gen;
    kernels[head].phase := RUNNING;
    ring_pop();
  else
    write_fresh := false;
    if write then
      write_full := false;
      undefine write_slot;
      undefine write_link;
      undefine write_kernel;
    end;
  end;

  -- The pick masks the slot whose allocation is applied in this cycle. The
  -- slot taken in this cycle is offered again, but alloc_avail stays low
  -- until the pick has been recomputed.
  pick_valid := false;
  undefine pick_slot;
  undefine pick_gen;
  found := false;
  for s : slot_t do
    if !found & !was_allocated[s] & !(write_fresh_at_start & s = write_slot_at_start) then
      found := true;
      pick_valid := true;
      pick_slot := s;
      pick_gen := state[s].gen;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Packet written this cycle
  -- ---------------------------------------------------------------------------

  if writer != NOBODY then
    target := lowest_idle();
    alias k : kernels[target] do
      k.writer := writer;
      k.stale := false;
      k.fails := fails;
      if writer = HOST then
        k.has_parent := false;
        k.phase := READY;
        k.linked := false;
        k.owed := false;
      else
        k.has_parent := true;
        k.parent_slot := kernels[writer].slot;
        k.parent_gen := kernels[writer].gen;
        k.phase := REGISTERING;
      end;
    end;
    ring[ring_size] := target;
    ring_size := ring_size + 1;
  end;
end;
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "child count equals linked children"
  forall s : slot_t do
    state[s].allocated -> state[s].count = owed_to(s, state[s].gen)
  end;

invariant "every ready slot is queued for retire"
  forall s : slot_t do
    (state[s].allocated & state[s].completed & state[s].count = 0) -> queued(s)
  end;

invariant "queued slots are ready and distinct"
  forall i : depth_t do
    i < retire_size ->
      (state[retire_queue[i]].allocated & state[retire_queue[i]].completed
       & state[retire_queue[i]].count = 0
       & forall j : depth_t do (j < retire_size & j != i) -> retire_queue[j] != retire_queue[i] end)
  end;

invariant "one owner per allocated slot"
  forall s : slot_t do
    state[s].allocated ->
      (holds_slot(kernels[state[s].owner].phase)
       & kernels[state[s].owner].slot = s & kernels[state[s].owner].gen = state[s].gen
       & !kernels[state[s].owner].stale)
  end;

invariant "live launches hold distinct slot generations"
  forall a : kernel_t do forall b : kernel_t do
    (a < b & holds_slot(kernels[a].phase) & holds_slot(kernels[b].phase)) ->
      !(kernels[a].slot = kernels[b].slot & kernels[a].gen = kernels[b].gen)
  end end;

liveness "every launch finishes"
  forall k : kernel_t do final(kernels[k].phase) end
  & forall s : slot_t do !state[s].allocated end;
