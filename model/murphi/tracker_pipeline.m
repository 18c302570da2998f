-- -----------------------------------------------------------------------------
-- tracker_pipeline.m -- completion tracker, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLOTS   : 4;
  KERNELS : 4;
  GENS    : 4;
  DEPTH   : 2;
  HOST    : KERNELS;
  NOBODY  : KERNELS + 1;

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

  phase_t : enum {
    IDLE,
    REGISTERING,  -- in the ring, registration not yet at port A
    READY,        -- in the ring, registration done
    RUNNING,      -- slot allocated, kernel dispatched or on its way
    COMPLETING,   -- completion event in the completion FIFO
    WAITING,      -- completed, slot not yet retired
    RETIRING,     -- retire read issued, parent link in flight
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

  retire_queue : array [depth_t] of slot_t;
  retire_size  : depth_t;

  read_valid   : boolean;
  read_slot    : slot_t;
  read_data    : link_r;

  write_valid  : boolean;
  write_slot   : slot_t;
  write_data   : link_r;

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
  return n;
end;

function lowest_idle() : choice_t;
begin
  for k : kernel_t do
    if kernels[k].phase = IDLE then return k; end;
  end;
  return NOBODY;
end;

-- Oldest registration in ring order
function registration_head() : choice_t;
begin
  for i : ring_t do
    if i < ring_size then
      if kernels[ring[i]].phase = REGISTERING then return ring[i]; end;
    end;
  end;
  return NOBODY;
end;

-- A parent may send its completion once every child registration has reached
-- port A, at the latest in the same cycle.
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
  undefine retire_queue;
  retire_size := 0;
  read_valid := false;
  undefine read_slot;
  undefine read_data;
  write_valid := false;
  undefine write_slot;
  undefine write_data;
  pick_valid := false;
  undefine pick_slot;
  undefine pick_gen;
  clears_left := 1;
end;

-- =============================================================================
-- Launch state clear
-- =============================================================================

-- The clear advances every allocated generation and empties the pipeline. A
-- retire read in flight has already advanced its slot, so its link is dropped.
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

  for i : ring_t do
    if i < ring_size then finish(ring[i], ABANDONED); end;
    if i < fifo_size then finish(fifo[i], DROPPED); end;
  end;
  undefine ring;
  ring_size := 0;
  undefine fifo;
  fifo_size := 0;

  for k : kernel_t do
    if kernels[k].phase = WAITING | kernels[k].phase = RETIRING then
      finish(k, DROPPED);
    elsif kernels[k].phase = RUNNING then
      kernels[k].stale := true;
      kernels[k].owed := false;
    end;
  end;

  undefine retire_queue;
  retire_size := 0;
  read_valid := false;
  undefine read_slot;
  undefine read_data;
  write_valid := false;
  undefine write_slot;
  undefine write_data;
  pick_valid := false;
  undefine pick_slot;
  undefine pick_gen;
end;

-- =============================================================================
-- One clk_fab cycle
-- =============================================================================

-- Environment choices for the cycle: who writes a packet and whether it will
-- fail in the resolver, whether the oldest registration reaches port A, which
-- kernel sends its completion, and whether the materializer acts on the ring
-- head.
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
  reg_kernel   : choice_t;
  reg_hit      : boolean;
  cmpl_kernel  : choice_t;
  cmpl_take    : boolean;
  cmpl_hit     : boolean;
  dec_valid    : boolean;
  dec_slot     : slot_t;
  dec_gen      : gen_t;
  dec_child    : choice_t;
  dec_from_fail: boolean;
  fail_valid   : boolean;
  fail_ready   : boolean;
  retire_read  : boolean;
  retire_slot  : slot_t;
  link         : link_r;
  new_count    : sum_t;
  new_read     : boolean;
  new_read_slot: slot_t;
  new_read_data: link_r;
  alloc_avail  : boolean;
  alloc_take   : boolean;
  taken_slot   : slot_t;
  target       : choice_t;
  found        : boolean;
  was_free     : array [slot_t] of boolean;
begin
  for s : slot_t do
    was_free[s] := !state[s].allocated;
  end;

  -- Completion FIFO write and head
  if sender != NOBODY then
    assert fifo_size < KERNELS "completion FIFO overflow";
    fifo[fifo_size] := sender;
    fifo_size := fifo_size + 1;
    kernels[sender].phase := COMPLETING;
  end;

  -- Retire read from the queue head. The head waits while the allocation
  -- write register holds the same slot, because the read would return the
  -- link of the slot's previous launch. The write goes out in that cycle.
  retire_read := false;
  if retire_size > 0 then
    retire_slot := retire_queue[0];
    if !(write_valid & write_slot = retire_slot) then
      retire_read := true;
    end;
  end;

  -- Port A inputs
  reg_kernel := NOBODY;
  if reg_go then
    reg_kernel := registration_head();
  end;

  -- A completion is taken only if the queue still has room for its retire
  -- and for a decrement retire in the same cycle.
  cmpl_kernel := NOBODY;
  cmpl_take := false;
  if fifo_size > 0 then
    cmpl_kernel := fifo[0];
    if retire_read then
      cmpl_take := retire_size + 1 <= DEPTH;
    else
      cmpl_take := retire_size + 2 <= DEPTH;
    end;
  end;

  -- Decrement: returned link first, failed launch otherwise
  dec_valid := false;
  dec_from_fail := false;
  if read_valid then
    link := read_data;
  end;
  fail_ready := !read_valid;
  fail_valid := mat_go & kernels[ring[0]].fails & kernels[ring[0]].linked;

  if read_valid then
    dec_child := NOBODY;
    for k : kernel_t do
      if kernels[k].phase = RETIRING then
        if kernels[k].slot = read_slot then dec_child := k; end;
      end;
    end;
    assert dec_child != NOBODY "link returned for no retiring launch";
    assert link.valid = kernels[dec_child].linked "parent link valid bit differs from the registration";
    if link.valid then
      assert link.slot = kernels[dec_child].parent_slot & link.gen = kernels[dec_child].parent_gen
        "parent link differs from the packet";
      if state[link.slot].allocated & state[link.slot].gen = link.gen then
        dec_valid := true;
        dec_slot := link.slot;
        dec_gen := link.gen;
      else
        error "decrement for a parent launch that has gone";
      end;
    end;
  elsif fail_valid & fail_ready then
    dec_child := ring[0];
    if state[kernels[dec_child].parent_slot].allocated
       & state[kernels[dec_child].parent_slot].gen = kernels[dec_child].parent_gen then
      dec_valid := true;
      dec_from_fail := true;
      dec_slot := kernels[dec_child].parent_slot;
      dec_gen := kernels[dec_child].parent_gen;
    else
      error "decrement for a parent launch that has gone";
    end;
  end;

  -- Registration, completion and decrement checks on the state before the cycle
  reg_hit := false;
  if reg_kernel != NOBODY then
    alias k : kernels[reg_kernel] do
      if state[k.parent_slot].allocated & state[k.parent_slot].gen = k.parent_gen
         & !state[k.parent_slot].completed then
        assert state[k.parent_slot].owner = k.writer "registration accepted by a slot that is not the parent";
        assert !kernels[k.writer].stale "registration accepted for a cleared launch";
        reg_hit := true;
      else
        assert kernels[k.writer].stale "registration of a live parent dropped";
      end;
    end;
  end;

  cmpl_hit := false;
  if cmpl_take then
    alias k : kernels[cmpl_kernel] do
      if state[k.slot].allocated & state[k.slot].gen = k.gen & !state[k.slot].completed then
        assert state[k.slot].owner = cmpl_kernel "completion accepted for a launch it does not own";
        assert !k.stale "completion of a cleared launch accepted";
        cmpl_hit := true;
      else
        assert k.stale "completion of a live launch dropped";
      end;
    end;
  end;

  if dec_valid then
    assert state[dec_slot].owner = kernels[dec_child].writer "decrement reached a slot that is not the parent";
    assert kernels[dec_child].owed "decrement from a child that owes none";
  end;

  -- Collisions that the run must reach
  cover "registration, completion and decrement on one slot"
    reg_hit & cmpl_hit & dec_valid
    & kernels[reg_kernel].parent_slot = dec_slot & kernels[cmpl_kernel].slot = dec_slot;
  cover "registration and decrement on one slot"
    reg_hit & dec_valid & kernels[reg_kernel].parent_slot = dec_slot;
  cover "completion and decrement on one slot"
    cmpl_hit & dec_valid & kernels[cmpl_kernel].slot = dec_slot;
  cover "completion held for retire queue space"
    fifo_size > 0 & !cmpl_take;
  cover "failed-launch decrement held by a returning link"
    fail_valid & !fail_ready;
  cover "failed-launch decrement"
    dec_from_fail;
  cover "retire read held by a pending allocation write"
    retire_size > 0 & !retire_read;
  cover "allocation write held by a retire read"
    write_valid & retire_read;
  cover "stale completion dropped"
    cmpl_take & !cmpl_hit;
  cover "registration dropped"
    reg_kernel != NOBODY & !reg_hit;

  -- Allocation offer from registers
  alloc_avail := pick_valid & !write_valid;
  alloc_take := mat_go & !kernels[ring[0]].fails & alloc_avail;

  -- ---------------------------------------------------------------------------
  -- Next state
  -- ---------------------------------------------------------------------------

  -- Registration
  if reg_kernel != NOBODY then
    alias k : kernels[reg_kernel] do
      k.phase := READY;
      k.linked := reg_hit;
      k.owed := reg_hit;
      if reg_hit then
        state[k.parent_slot].count := state[k.parent_slot].count + 1;
      end;
    end;
  end;

  -- Completion
  if cmpl_take then
    for i : ring_t do
      if i + 1 < fifo_size then fifo[i] := fifo[i + 1]; end;
    end;
    fifo_size := fifo_size - 1;
    undefine fifo[fifo_size];
    if cmpl_hit then
      state[kernels[cmpl_kernel].slot].completed := true;
      kernels[cmpl_kernel].phase := WAITING;
    else
      finish(cmpl_kernel, DROPPED);
    end;
  end;

  -- Decrement, applied after the registration and completion of this cycle
  if dec_valid then
    new_count := state[dec_slot].count - 1;
    assert new_count >= 0 "child count underflow";
    state[dec_slot].count := new_count;
    kernels[dec_child].owed := false;
  end;

  -- Link consumed, or failed launch done
  if read_valid then
    finish(dec_child, RETIRED);
  end;
  if mat_go & kernels[ring[0]].fails & (!kernels[ring[0]].linked | fail_ready) then
    finish(ring[0], FAILED);
    for i : ring_t do
      if i + 1 < ring_size then ring[i] := ring[i + 1]; end;
    end;
    ring_size := ring_size - 1;
    undefine ring[ring_size];
  end;

  -- Retire read, macro port first to the retire queue
  new_read := false;
  if retire_read then
    alias s : state[retire_slot] do
      assert s.allocated & s.completed & s.count = 0 "retire of a slot that is not ready";
      assert owed_to(retire_slot, s.gen) = 0 "parent retired before a linked child";
      assert kernels[s.owner].phase = WAITING "retire of a launch that is not waiting";
      assert !isundefined(macro[retire_slot].valid) "retire read before the allocation write";
      kernels[s.owner].phase := RETIRING;
    end;
    new_read := true;
    new_read_slot := retire_slot;
    new_read_data := macro[retire_slot];
    undefine macro[retire_slot];
    free_slot(retire_slot);
    state[retire_slot].gen := (state[retire_slot].gen + 1) % GENS;
    for i : depth_t do
      if i + 1 < retire_size then retire_queue[i] := retire_queue[i + 1]; end;
    end;
    retire_size := retire_size - 1;
    undefine retire_queue[retire_size];
  elsif write_valid then
    macro[write_slot] := write_data;
    write_valid := false;
    undefine write_slot;
    undefine write_data;
  end;

  -- New retire candidates join the queue
  if dec_valid then
    if state[dec_slot].completed & state[dec_slot].count = 0 then
      cover "cascade retire from a decrement" !dec_from_fail;
      cover "failed launch retires its parent" dec_from_fail;
      cover "two retires join the queue in one cycle"
        cmpl_hit & kernels[cmpl_kernel].slot != dec_slot & state[kernels[cmpl_kernel].slot].count = 0;
      assert retire_size < DEPTH "retire queue overflow";
      retire_queue[retire_size] := dec_slot;
      retire_size := retire_size + 1;
    end;
  end;
  if cmpl_hit then
    alias s : kernels[cmpl_kernel].slot do
      if state[s].count = 0 & !(dec_valid & dec_slot = s) then
        assert retire_size < DEPTH "retire queue overflow";
        retire_queue[retire_size] := s;
        retire_size := retire_size + 1;
      end;
    end;
  end;

  cover "retire queue full" retire_size = DEPTH;

  -- Allocation take and write register
  if alloc_take then
    taken_slot := pick_slot;
    assert !state[taken_slot].allocated "slot allocated twice";
    assert pick_gen = state[taken_slot].gen "offered generation is out of date";
    alias k : kernels[ring[0]] do
      state[taken_slot].allocated := true;
      state[taken_slot].completed := false;
      state[taken_slot].count := 0;
      state[taken_slot].owner := ring[0];
      write_valid := true;
      write_slot := taken_slot;
      write_data.valid := k.linked;
      if k.linked then
        write_data.slot := k.parent_slot;
        write_data.gen := k.parent_gen;
      end;
      k.slot := taken_slot;
      k.gen := pick_gen;
      k.phase := RUNNING;
    end;
    for i : ring_t do
      if i + 1 < ring_size then ring[i] := ring[i + 1]; end;
    end;
    ring_size := ring_size - 1;
    undefine ring[ring_size];
  end;

  -- Pick register from the free bits at the start of the cycle. The slot taken
  -- in this cycle is offered again, but alloc_avail is low while its write
  -- is pending and the pick is recomputed before it rises.
  pick_valid := false;
  undefine pick_slot;
  undefine pick_gen;
  found := false;
  for s : slot_t do
    if !found & was_free[s] then
      found := true;
      pick_valid := true;
      pick_slot := s;
      pick_gen := state[s].gen;
    end;
  end;

  -- Read pipeline register
  read_valid := new_read;
  if new_read then
    read_slot := new_read_slot;
    read_data := new_read_data;
  else
    undefine read_slot;
    undefine read_data;
  end;

  -- Packet written this cycle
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
