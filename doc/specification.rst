.. ----------------------------------------------------------------------------
.. specification.rst -- Skipjack-KLE block specification
.. ----------------------------------------------------------------------------

##########################
Skipjack-KLE Specification
##########################

==================
1. Design overview
==================

Skipjack-KLE is the kernel launch engine of a compute GPU. Shaders write 64-byte
launch packets into it. For each packet the block reads the kernel-object line
and the kernel descriptor through an AXI4 read port (and, for a flagged packet,
an indirect grid-size line), merges packet and memory fields into 512 bits of
dispatch state and sends that state to the workgroup dispatcher as two 256-bit
beats. Completion events come back from the dispatcher, and the block tracks
nested launches until every child of a parent has finished. The chip carries
eight copies, one per compute die partition.

The block is one flat level, ``skipjack_kle``, on ASAP7 with M8, M9, V7 and V8
removed from the stack. Signals and the power grid use M1 to M7. The fabric
clock comes in two grades, 800 MHz and 1.0 GHz, and one layout is signed off
for both (section 7.1).

1.1 Main sizes
==============

The main sizes of the block are given in the following table.

==============================  =================================================================================
Item                            Value
==============================  =================================================================================
Fabric clock (``clk_fab``)      1.25 ns (800 MHz) or 1.000 ns (1.0 GHz) by grade, all logic but the dispatch side
Dispatch clock (``clk_se``)     1.00 ns (1.0 GHz) in both grades, asynchronous to ``clk_fab``
Scan shift clock                10 ns on both clock ports
Outstanding read tags           ``READ_TAGS`` = 45, sized for the 80-cycle read trip at 1.0 GHz (section 5.2)
Packet ring                     64 packets
Line staging                    64 indices of 512 bits
Launch slots                    256 slots of 512 bits
Dispatch FIFO                   4 entries of 512 bits
Completion FIFO                 8 entries of 32 bits
SRAM macros                     9 (section 6)
Cells                           68,652 synthesized at 45 tags (section 5.2)
Scan chains                     16
Launch interval                 max(4, 134 / ``READ_TAGS``) ``clk_fab`` cycles at a 64-cycle read round trip
Completion rate                 one event every 2 ``clk_se`` cycles (2.0 ns)
Top routing and supply layer    M7
==============================  =================================================================================

=========================
2. Units and data flow
=========================

2.1 Units
=========

Each unit is one module file. Every unit runs on ``clk_fab`` except the
formatter and the clock-domain crossings. The units are listed in the
following table.

=====================  ===========================  ===========  ==================================================
Unit                   Module                       Clock        Function
=====================  ===========================  ===========  ==================================================
Ingress                ``skj_ingress``              clk_fab      Accepts packet beats, checks framing and type, registers children with the tracker
Packet ring            ``skj_packet_ring``          clk_fab      64 packets in two 64x256 macros, head and tail pointers, macro port arbitration
Resolver               ``skj_resolver``             clk_fab      Pickup, launch contexts, tag table, AR register, read-2 queue, R intake and chase path
Line staging           ``skj_line_staging``         clk_fab      64 staging indices in two 64x256 macros, free pool of indices
Materializer           ``skj_materializer``         clk_fab      In-order merge of packet and line fields, slot allocation, slot write
Launch slots           ``skj_slot_store``           clk_fab      256 slots of 512 bits in four 256x128 macros, dispatch queue, dispatch reader
Completion tracker     ``skj_tracker``              clk_fab      Per-slot state in flip-flops, parent links in a 256x32 macro, free pick, retire cascade
Dispatch crossing      ``skj_dispatch_fifo``        both         Asynchronous FIFO of 512-bit dispatch entries, ``clk_fab`` to ``clk_se``
Completion crossing    ``skj_completion_fifo``      both         Asynchronous FIFO of 32-bit events, ``clk_se`` to ``clk_fab``
Formatter              ``skj_formatter``            clk_se       Hold register and two-beat dispatch output, completion intake
Registers              ``skj_registers``            clk_fab      AHB-Lite slave, control, status, counters, error log
Reset control          ``skj_reset_control``        both         Reset synchronizers, internal resets and the clear handshakes
Wrappers               ``skj_sram_*`` and others    any          Macros, ICG cells (``skj_clock_gate``) and synchronizers (``skj_sync``, ``skj_reset_sync``)
=====================  ===========================  ===========  ==================================================

2.2 Normal flow
===============

A launch passes through the block in the following steps.

1. The ingress unit accepts beat 0 and then beat 1 of a packet. Beat 0 is
   written into ring A and beat 1 into ring B at the tail entry, and the entry
   becomes valid when beat 1 is written.
2. The resolver picks up valid entries in ring order. It reads beat 0 from
   ring A, takes one staging index (two for a flagged packet) and issues read 1
   at the kernel-object pointer. A flagged packet issues read 3 at the
   grid-size pointer right after read 1.
3. When read 1 returns, the low half of the kernel-object line is written into
   the low staging macro, and the chase path computes the descriptor address
   and issues read 2. Read 2 writes the high half of the descriptor line into
   the high staging macro. Read 3 writes the low half of the grid-size line
   into the low staging macro at the second index.
4. The materializer works strictly in ring order. Once the launch at the ring
   head has no read outstanding and no registration pending, it takes a slot
   from the tracker, builds the dispatch state from rings A and B and the
   staging macros, writes it into the slot store, frees the staging indices
   and the ring entry, and queues the slot for dispatch.
5. The dispatch reader copies the slot into the dispatch FIFO as one 512-bit
   entry. The formatter loads a whole entry into its hold register and
   presents it on the dispatch port as beat 0 and then beat 1.
6. Completion events are accepted on ``clk_se`` into the completion FIFO and
   applied by the tracker on ``clk_fab``. A completed launch without live
   children retires. Its slot becomes free, its generation advances, and its
   parent's child count falls, which can retire the parent in turn.

Reads return in any order, and their AXI IDs are the resolver's tags. Launches
are materialized and dispatched in packet order. Bad packets are discarded at
the ingress and failed launches are skipped (Interface Specification,
sections 3.2 and 4.4).

A failed launch is not dispatched. When it reaches the ring head the
materializer frees its staging indices and ring entry, and the tracker
decrements its parent if the child was linked. The launch is counted and
logged at that point, so failures are reported in packet order.

2.3 Nested launches
===================

A packet may name a parent launch by slot and 4-bit generation. The child is
registered with the tracker when beat 1 of a good packet is accepted. The
tracker accepts the registration when the parent slot is allocated, its
generation matches and it has not completed, and then raises the parent's
child count. Otherwise the registration is dropped, counted and logged, and
the child launches as a root.

Registration takes place at beat 1 rather than beat 0, because a packet can
still be discarded after its beat 0 and would then leave a count that no child
ever lowers. Every ring entry carries a parent-valid bit, which is cleared when
the registration is dropped, so that a child never decrements a parent that
did not accept it (Design Review, case S6). Every ring entry also carries a
registration-pending bit, and the materializer waits until it is clear.

The registration must reach the tracker within 3 ``clk_fab`` cycles of the
beat-1 handshake. A completion event sent after that handshake needs longer
through the completion FIFO, so the tracker always sees a child's registration
before its parent's completion when the ordering rule of the Interface
Specification, section 7, is kept.

A parent that completes while children are live is held as a waiting parent.
Software keeps the launches in the block below 256 (Interface Specification,
section 7), because a full set of waiting parents whose children still wait
for a slot can never be freed.

==========
3. Formats
==========

Bit 0 is the least significant bit of every format, and byte k holds bits
8k+7 to 8k.

3.1 Launch packet
=================

A packet is 64 bytes, sent as two 256-bit beats on ``pkt_data``. Beat 0 carries
``pkt_last`` = 0 and holds the fields in the following table.

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
7:0         Packet type. 0x02 is a kernel dispatch, and any other value makes the packet bad
8           Indirect grid flag. The grid size is read from memory at the grid-size pointer
9           Has-parent flag
12:10       Entry index, selects one of the eight 64-bit words of the kernel-object line
15:13       Reserved, ignored
23:16       Parent slot
27:24       Parent generation
31:28       Reserved, ignored
79:32       Kernel-object pointer, 48 bits, 64-byte aligned
127:80      Grid-size pointer, 48 bits, 64-byte aligned when the flag is set, ignored otherwise
159:128     Grid size x
191:160     Grid size y
223:192     Grid size z
239:224     Workgroup size x
255:240     Workgroup size y
==========  ===========================================================================

Beat 1 carries ``pkt_last`` = 1 and holds the fields in the following table.

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
15:0        Workgroup size z
47:16       Private segment size
79:48       Group segment size
143:80      Kernel argument address, 64 bits
255:144     Reserved, ignored
==========  ===========================================================================

3.2 Kernel-object line
======================

Read 1 fetches the 64-byte line at the kernel-object pointer as one 512-bit
beat, which holds eight 64-bit words (word k is ``rdata[64k+63:64k]``). The
fields used are given in the following table.

===================  ===============  =============================================
Field                Bits of rdata    Use
===================  ===============  =============================================
Kernel code entry    63:0             Word 0, copied to the dispatch state
Kernel resource      127:64           Word 1, copied to the dispatch state
Kernel properties    159:128          Bytes 16 to 19, copied to the dispatch state
Selected word        64k+47:64k       Word k chosen by the entry index, low 48 bits
===================  ===============  =============================================

The descriptor address is the kernel-object pointer plus the low 48 bits of
the selected word, modulo 2^48.

3.3 Descriptor line
===================

Read 2 fetches the 64-byte line at the descriptor address. Only the descriptor
word (bytes 32 to 39, ``rdata[319:256]``) is used.

3.4 Grid-size line
==================

Read 3 fetches the 64-byte line at the grid-size pointer of a flagged packet.
The grid size is taken from ``rdata[31:0]`` (x), ``rdata[63:32]`` (y) and
``rdata[95:64]`` (z).

3.5 Dispatch state
==================

The dispatch state is 512 bits. It is sent as beat 0 (bits 255:0,
``disp_last`` = 0) and beat 1 (bits 511:256, ``disp_last`` = 1). The fields and
their sources are given in the following table.

==========  ========================================  ============================================
Bits        Field                                     Source
==========  ========================================  ============================================
7:0         Slot                                      Tracker allocation
11:8        Slot generation                           Tracker
12          Grid from memory (indirect grid flag)     Packet beat 0, bit 8
13          Parent linked (registration accepted)     Tracker, through the ring entry
15:14       Zero
31:16       Workgroup size x                          Packet beat 0, bits 239:224
47:32       Workgroup size y                          Packet beat 0, bits 255:240
63:48       Workgroup size z                          Packet beat 1, bits 15:0
95:64       Grid size x                               Packet beat 0, bits 159:128, or grid-size line bits 31:0 when flagged
127:96      Grid size y                               Packet beat 0, bits 191:160, or grid-size line bits 63:32 when flagged
159:128     Grid size z                               Packet beat 0, bits 223:192, or grid-size line bits 95:64 when flagged
191:160     Private segment size                      Packet beat 1, bits 47:16
223:192     Group segment size                        Packet beat 1, bits 79:48
255:224     Kernel properties                         Kernel-object line, bits 159:128
319:256     Kernel argument address                   Packet beat 1, bits 143:80
383:320     Kernel code entry                         Kernel-object line, bits 63:0
447:384     Kernel resource word                      Kernel-object line, bits 127:64
511:448     Descriptor word                           Descriptor line, bits 319:256
==========  ========================================  ============================================

3.6 Completion event
====================

A completion event is 32 bits on ``cmpl_data``, with the fields in the
following table.

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
7:0         Slot
11:8        Generation
15:12       Status. 0 is success, and any other value means that the kernel ended with an error
31:16       Reserved, ignored
==========  ===========================================================================

===========
4. Pipeline
===========

4.1 Ingress and packet ring
===========================

The ring holds 64 packets. Beat 0 of every entry is kept in macro
``u_ring_a`` and beat 1 in ``u_ring_b``, at the same index. Flip-flops beside
the macros hold the head and tail pointers and, per entry, a valid bit, a
parent-valid bit and a registration-pending bit. The ring module owns both
macros and arbitrates their ports between the ingress writes, the resolver
pickup and the materializer. The ingress unit checks framing and packet type
before an entry is made valid, so a bad packet never reaches the resolver.

The ingress writes both beats of a packet in one cycle, once beat 1 is
framed, and sends the child registration with that write. Ring macro A
serves the materializer first, then the ingress, then pickup, and
``pkt_ready`` needs three free ring entries. A packet therefore never waits
for ring space inside the ingress, and its registration reaches the tracker
within three ``clk_fab`` cycles of its beat 1, ahead of any completion of
its parent that the ordering rule allows. The first design let pickup reads
and a full ring delay the write, and both the tracker pipeline model and the
``nested`` bench run showed a parent retiring before its child was counted.

4.2 Resolver stages
===================

The R path runs in four registered stages from the input register to the AR
register. Edge e is the ``clk_fab`` edge at which the R handshake takes place,
and the stages are given in the following table.

=======  ==========  ===========================================================================
Stage    Loaded at   Work
=======  ==========  ===========================================================================
R0       e           Input register of ``axi_rvalid``, ``axi_rid``, ``axi_rresp`` and ``axi_rdata``
1        e+1         Tag table lookup by ``axi_rid`` (context, read kind, staging index, base pointer, entry index). The tag is freed
2        e+2         8:1 select of the 48-bit word, 48-bit add, alignment check, staging write, result into the read-2 queue or its bypass
3        e+3         Tag pick and AR register load
=======  ==========  ===========================================================================

The chase latency is therefore 3 edges from the R handshake of read 1 to the
edge that loads read 2 into the AR register, when ``axi_arready`` is high and a
tag is free. Stage 2 is the hardest path of the design.

Pickup reads beat 0 of the next entry from ring A, checks the alignment of the
kernel-object pointer (and of the grid-size pointer when flagged), takes the
staging indices and waits for them when the pool is short. A launch context is
kept from pickup to materialization. It holds the ring index, the staging
indices, the reads still outstanding and the first fault seen.

4.3 Tags and the AR register
============================

Each of the ``READ_TAGS`` tags is one AXI read ID, so ``READ_TAGS`` cannot
exceed 64. A tag is picked (the lowest free one) when the AR register is
loaded, and it is freed at the end of stage 1 of its R beat. A freed tag can be
picked again two edges after the R handshake. The tag table entry holds the
launch context, the read kind, the staging index and, for read 1, the base
pointer and the entry index. The AR register holds one request until
``axi_arready`` takes it. The requesters of tags and of the AR register are
ordered as in the Interface Specification, section 10.

The AR register and the tag table are reset by ``rst_fab_n`` only. A clear
caused by ``rst_se_n`` marks every busy tag as an orphan instead, and the R
beat of an orphan tag is accepted, dropped and frees the tag. A pending read
address is kept until the interconnect takes it, because withdrawing it would
break the AXI handshake and lose a tag whose beat still comes back (Design
Review, case S5).

4.4 Read-2 queue
================

Read-2 requests from stage 2 enter a queue, which is bypassed when it is empty.
Queued requests take freed tags and the AR register ahead of reads 1 and 3, so
a chase that meets a busy AR register or no free tag waits in the queue and the
R path never stalls.

The queue has ``READ_TAGS`` entries, and a bypass register in front of it
holds one more request. A queue entry is created only by a returned read 1,
which frees one tag, and a read 1 or read 3 is issued only when the queue and
the bypass are empty. The tag of a returned read 1 is free two edges after
its R handshake, while its read-2 request is still in stage 2, so a new read 1
can take that tag first. Pending read-2 requests plus busy tags can therefore
reach ``READ_TAGS + 1``, never more, and the bypass register holds the one
request beyond the queue's depth. The Architecture Plan, section 2, gave one entry per
launch context. The staging pool allows up to 64 launches in flight, more
than there are tags, so the tag bound is the tighter one and sets the depth.

4.5 Line staging
================

Each of the 64 staging indices holds 512 bits, split over two macros. Read 1
writes ``rdata[255:0]`` into ``u_stage_lo`` at the launch's first index, and
read 2 writes ``rdata[511:256]`` into ``u_stage_hi`` at the same index. A
flagged launch takes a second index, and read 3 writes ``rdata[255:0]`` into
``u_stage_lo`` at it. Indices are taken at pickup and held until the
materializer has read them, so every R beat has a place and ``axi_rready``
never falls for lack of room. The free pool is a 64-bit map in flip-flops, and
pickup takes the lowest free index.

4.6 Materializer
================

The materializer serves the ring head only. For a good launch it takes the slot
offered by the tracker (and waits when none is free), reads both ring macros,
reads the staging macros at the launch's indices, builds the dispatch state of
section 3.5 and writes it into the slot store. It frees the staging indices
once their reads are granted and the ring entry at the start, and queues the
slot for dispatch. A failed launch is retired as described in section 2.2.

A macro read lands three edges after its grant, and a flagged launch reads
the low staging macro twice, so one launch at a time would take at least
four cycles a flagged launch, and about five with the R-path writes that win
the low macro (section 5.3). Two launches therefore share the build. The
next launch at the head starts once the previous one has every staging read
granted, its slot taken and a place in the slot queue. The previous
launch's last data then lands no later than the edge before the new
launch's first, and it is handed to the slot store in the cycle after, at
the latest at the edge that captures the new launch's data, so one set of
capture registers serves both. The progress flags, the slot and the header
bits are kept for each of the two launches, and each capture pipe carries
the launch it belongs to. An entry whose launch is handed off is reused in
the same cycle only when no other launch waits for a place in the slot
queue.

4.6.1 Serial build
------------------

CONTROL bit 1, ``serial_build`` (Interface Specification, section 8.3),
turns the shared build off. While it is 1, the launch at the ring head is
taken only in a cycle in which neither build entry holds a launch, so at
most one launch is in the build. The start decision of section 4.6 then
reads the head status as not yet settled:

.. code-block:: text

   serial_wait  = serial_build & (build_busy[0] | build_busy[1])
   head_settled = status_fresh & ~serial_wait & status_ready & ~status_pending

An entry is busy from the edge after its start to the edge after its
handoff, so a launch cannot start in the cycle that hands off the one
before it, as it could in release 2.1. A failed launch at the head waits in
the same way before it is retired.

The start decision reads the bit from the cycle after the data phase of the
CONTROL write. The wait only delays a start, as a head status that settles
late does, and never stops or changes a launch that has already started, so
the bit may change in any cycle without losing, repeating, reordering or
corrupting a launch. A fabric reset returns it to 0.

With the bit at 1, one launch is built at a time. From the stage counts of
this section, an unflagged launch that starts in cycle 0 has its ring and
line data captured at edge 3 and is handed off in cycle 3, so its entry is
empty from edge 4 and the next launch starts in cycle 4. A flagged launch
reads the low staging macro twice, so its grid data is captured at edge 4,
it is handed off in cycle 4, and the next launch starts in cycle 5. The
R path writes the low staging macro for read 1 of every launch and for
read 3 of a flagged one, and a write wins the macro over the
materializer's reads (section 5.3), so each write that falls on one of the
two read cycles of a build delays it. Read 3 returns right behind read 1,
so such writes come in pairs and cost two cycles. In one stream of
flagged launches (1.000 ns, seed 1), traced with a monitor that the project
does not keep, 114 of 208 builds took 5 cycles, 75 took 7 and 19 took 6, 8
or 9, and the serial flagged interval is 6 cycles to within 1%. The bench
checks it against 6.0 cycles within 5% in both directions, and measured
5.958 to 5.967 cycles at 1.25 and 1.000 ns, seeds 1 to 3. The unflagged
interval with the bit at 1 measured 4.41 to 4.58 cycles, which is not
judged. With the bit at 0 the launch goals of section 10.2 hold as in
release 3.0.

4.7 Slot store and dispatch reader
==================================

The slot store holds 256 slots of 512 bits in four 256x128 macros. Macro
``u_slot_k`` holds bits 128k+127 to 128k of every slot, so one access reaches a
whole slot. Slot numbers wait in a dispatch queue in the order in which they
were written. The dispatch reader reads the slot at the queue head and writes
the whole 512-bit entry into the dispatch FIFO in one cycle.

4.8 Completion tracker
======================

The tracker keeps the per-slot state in flip-flops, as listed in the following
table (3,840 flip-flops in all).

====================  ======  ================================================================
State                 Bits    Meaning
====================  ======  ================================================================
Allocated             1       The slot holds a launch that has not retired
Completed             1       The completion of the slot's launch has been accepted
Child count           8       Linked children that have not retired
Generation            4       Advances by one (modulo 16) at every retire
Held                  1       The slot waits for the completion of a launch that a reset of
                              one domain abandoned, and is not offered (section 4.8.1)
====================  ======  ================================================================

The child counts are held in flip-flops instead of in the macro behind a
cache of eight counts, because no such cache can hold the 4-cycle launch rate
and the 2.0 ns completion rate when children are spread over more than eight
parents (Design Review, case S1). The 256x32 macro ``u_tracker_mem`` keeps only
each slot's parent link. It is written at allocation and read at retire, in the
format of the following table.

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
7:0         Parent slot
11:8        Parent generation
12          Parent valid (the registration was accepted)
31:13       Zero
==========  ===========================================================================

The tracker applies the following events.

Allocation
   The lowest-numbered free slot is offered to the materializer. A slot is
   free when it is neither allocated nor held. When it is
   taken the slot becomes allocated with a child count of 0, and its parent
   link is written into the macro.

Registration
   A registration is accepted when the named parent is allocated, its
   generation matches and it has not completed. The parent's child count rises
   by one. Otherwise the registration is dropped.

Completion
   A completion event is dropped as stale when its slot is not allocated, its
   generation differs from the slot's, or the slot has already completed.
   Otherwise the slot is marked completed, and a nonzero status counts a kernel
   error. A slot with a child count of 0 then retires, and any other slot waits
   as a parent. A stale event whose slot is held and whose generation is one
   below the slot's (modulo 16) also releases the slot (section 4.8.1).

Retire
   The slot's parent link is read from the macro. The slot becomes free, its
   generation advances and its completed bit is cleared. When the link is valid
   and the parent's generation still matches, the parent's count falls by one.
   A parent whose count reaches 0 after it has completed retires in turn.

Failed launch
   A failed launch with an accepted parent link decrements the parent in the
   same way as a retire, without a slot of its own.

Events on one slot in one cycle take effect as if the registration came first,
then the completion, then the decrement. Every event is applied exactly once.
Retires pass through the single macro port one at a time, so a cascade up a
chain of parents costs one macro read per level.

4.8.1 Held slots
----------------

A generation is cleared only when both resets are asserted together. When
either reset alone clears the launch state, every allocated slot's generation
advances by one, once (Design Review, case S2), and the slot then leaves the
allocated state as follows.

* A slot whose launch had completed (a parent waiting for children) becomes
  free. Its kernel has ended and sends no further completion (Interface
  Specification, section 7, rule 3), and every packet that it wrote was
  accepted before that completion (rule 2).
* A slot whose launch had not completed becomes held. Its kernel may still be
  running, or its dispatch may have been dropped by the clear. A held slot is
  neither allocated nor free: it is never offered, registrations and
  decrements that name it are dropped, and its generation does not move.

In every cycle of ``fab_clear`` the tracker takes no allocation,
registration, completion, decrement or release, and an event taken from the
completion FIFO in that cycle is dropped without a count. At each edge with
``fab_clear`` asserted, every allocated slot becomes free or held as above
with its generation advanced, and the child counts, the completed bits, the
retire queue, the pick register and the allocation write register are
cleared. Held bits and the generations of slots that are not allocated are
kept, unless ``gen_clear`` is asserted, which clears both. At an edge with
``gen_clear`` asserted every slot, allocated or not, ends free with generation
0 and its held bit at 0, since ``gen_clear`` takes precedence over the holding
of a clear. A further reset of one domain therefore leaves a held slot held
with its generation unchanged.

The 8-bit clear count advances by one at the first edge of every ``fab_clear``
and is kept through a reset of one domain. It is read in the RELEASE register
(Interface Specification, section 8.8), and its value after both resets
together is 0 or 1.

A release window beside it is opened by a read of RELEASE when none is open
and closed by every write of RELEASE. A 9-bit count holds the number of clears
begun since the window opened and stops at 256. The read that opens the window
restarts it, and every start of ``fab_clear`` raises it. At every edge with
``gen_clear`` asserted the window is opened and this count set to 256, a write
at that edge included, since ``gen_clear`` also takes the clear count back to
0. The first write after both resets, power-up included, is therefore ignored
and only closes the window (Interface Specification, section 8.8).

A held slot returns to the free slots in one of two ways.

* The completion event of the abandoned launch arrives. It carries the slot's
  generation before the reset, which is one below the slot's present
  generation, modulo 16. The event is dropped as stale and counted in STALE,
  and the slot becomes free with its present generation.
* Software writes the present clear count to RELEASE while ``fab_clear`` is
  deasserted in the write's data phase and in the cycle after it, the
  release window is open, and fewer than 256 clears have begun since it
  opened. Every held slot then becomes free. Any other write is ignored, so a
  release decided before a later clear cannot free the slots that the later
  clear holds, also when 256 later clears bring the 8-bit count back to the
  value read and whatever reads of RELEASE come between. After both resets
  together a write acts only after an earlier write and a read after it.

A release is not a retire. It makes no macro read, no parent decrement, no
generation change and no count in COMPLETIONS or KERNEL_ERRORS, and the status
of a releasing event is ignored. A released slot can be offered from two
cycles later, as after a retire. The slots_held bit of STATUS reads 1 while any
slot is held.

The number of held slots is kept in a 9-bit count and read in the HELD_SLOTS
register (Interface Specification, section 8.9). A second 9-bit count follows
the slots that are allocated and not completed, since those are the slots that
the next clear of one domain holds. It rises with each allocation, falls with
each completion that the tracker applies (neither stale nor dropped by a
clear), and is cleared at every edge with ``fab_clear`` asserted. The held count is updated at each edge by the first of the following
cases that applies.

==========================================  =============================================
Case                                        Held count
==========================================  =============================================
``gen_clear`` asserted                      Cleared to 0
``fab_clear`` asserted                      Raised by the count of incomplete slots
A release write acts                        Cleared to 0
A stale completion frees a held slot        Lowered by one
==========================================  =============================================

At most one held slot is freed by a completion in a cycle, and a held slot is
never allocated, so the held count always equals the number of held bits. Both
counts and the sample register of HELD_SLOTS are in the ``clk_fab`` domain, so
the register adds no clock-domain crossing.

A held slot is never given to a new launch, so its generation cannot wrap
while the abandoned launch may still complete, however often the other slots
are reused. The 4-bit generation would otherwise repeat after 16 retires of a
slot, which takes 15 dispatch-to-retire round trips of that slot, well under a
microsecond for short kernels (Design Review, case C2). Slots whose dispatch
was dropped by the clear, and slots whose completion event was accepted on
``clk_se`` but dropped by the clear, never see that event. They return only by
the release write, under the rule of the Interface Specification, section 7,
rule 6, and until then they count against the 256 slots. Held slots are never
more than the slots that were allocated when the clear began.

4.9 Clock-domain crossings
==========================

Only the following signals cross between ``clk_fab`` and ``clk_se``.

* The dispatch FIFO holds 4 entries of 512 bits. It is written on ``clk_fab``
  and read on ``clk_se``, and the read side sees an entry only when all 512
  bits are in it.
* The completion FIFO holds 8 entries of 32 bits. It is written on ``clk_se``
  and read on ``clk_fab``.
* The two clear handshakes of section 7 carry one request and one acknowledge
  in each direction.
* ``rst_se_n`` is sampled in ``clk_fab`` to detect that both resets are
  asserted together, and the registered copy of the synchronizer output
  (``se_cut_q``) clears the ingress from the first ``clk_fab`` edge after the
  pin.

Both FIFOs use Gray-coded pointers, and every pointer and handshake bit
passes a 2-flop ``skj_sync``. The paths into the synchronizers are bounded as
given in section 7.1.2. The register fields are used on ``clk_fab`` only. The dispatch
FIFO holds whole dispatches instead of 256-bit beats, so that a fabric reset
between the two beats cannot leave half a dispatch on either side (Design
Review, case S3).

=====================
5. Throughput budget
=====================

5.1 Tag hold and launch interval
================================

A tag is busy from the edge that loads the AR register (cycle 0) until the
pick two edges after its R handshake. The AR handshake is at cycle 1, the R
handshake 64 cycles later at cycle 65, and the tag is free for the pick at
cycle 67. A read therefore holds its tag for 67 cycles, and a launch with two
reads holds 134 tag-cycles. With ``READ_TAGS`` tags the launch interval is
max(4, 134 / ``READ_TAGS``) ``clk_fab`` cycles. A flagged launch makes three
reads and holds 201 tag-cycles, which gives max(4, 201 / ``READ_TAGS``).

The launch goal counts the 64-cycle round trip in both grades. At 800 MHz
these 64 cycles are 80 ns. If the memory system keeps a round trip of 80 ns
on the parts of the 1.0 GHz grade, the round trip there is 80 cycles. A read
then holds its tag for 83 cycles and an unflagged launch holds 166
tag-cycles. With 36 tags, the value up to release 2.1, that gave one launch
every 4.61 cycles, 15% over the 4-cycle goal, and the bench measured 4.645.
With 45 tags the budget is 180 tag-cycles per 4-cycle interval, so the goal
holds at this trip too, with 7.8% of the budget left for arbitration. The
1.0 GHz grade carries it as a second launch goal, the interval at the
80-cycle trip over max(4, 160 / ``READ_TAGS``). The testbench runs the case
in the 1.0 GHz grade as the step ``workload_trip80``, which answers every
read in 80 cycles, and measures 3.688 cycles with 45 tags (1.000 ns, seed 1),
7.8% under the goal. The figures of ten seeds are given in section 5.2.

5.2 Choice of READ_TAGS
=======================

The launch goal (section 10.2) is an interval of max(4, 128 / ``READ_TAGS``).
Up to 32 tags the design gives 134 / ``READ_TAGS``, which is 4.7% above the goal
(4.19 cycles at the trial value of 32), and at 33 tags it gives 4.06 cycles.
At 34 tags the interval meets 4 cycles with 1.5% of the tag budget to spare. At 36 tags the
budget is 144 tag-cycles per 4-cycle interval, of which a launch uses 134, so
about 7% is left for the cycles lost to arbitration of the AR register and the
read-2 priority. The lower bound is therefore 36. The accepted range of
``READ_TAGS`` ends at 48, and tags above 34 do not shorten the unflagged
interval. The final value is the one in 36 to 48 whose synthesized
cell count lies nearest to 50,000.

Release 3.0 sets ``READ_TAGS`` to 45 in both grades for the 80-cycle round
trip at 1.0 GHz (section 5.1). With the same 7% of the tag budget kept for
arbitration as above, that trip needs 45 tags (180 tag-cycles per 4-cycle
interval against 166), within the accepted range of 24 to 48. At 42 tags
only 1.2% would be left (Design Review, finding G8). The intervals measured
on the RTL of release 2.1 at trips of 64 to 88 cycles and 36 to 48 tags are
given in the following table, from the workload step at 1.000 ns with
seed 1 (run record of the trips and tags).

=========  ========  ========  ========  ========  ========
Trip       36 tags   40 tags   42 tags   45 tags   48 tags
=========  ========  ========  ========  ========  ========
64         3.812     3.812     3.688     3.914     3.914
72         4.184     3.781     3.840     3.758     3.852
80         4.645     4.168     3.934     3.738     3.871
88         5.098     4.535     4.305     4.012     3.848
=========  ========  ========  ========  ========  ========

Where the tags bind, the interval lies within 0.8% of the design rate. At an
80-cycle trip 42 tags already meet the goal in this run, and 45 tags keep it
up to an 88-cycle trip within 0.3%.

On the RTL of release 3.0 the first bench run, as sign-off runs it
(``workload`` at the 64-cycle trip, then ``workload_trip80``), gives the
intervals of the following table at 45 tags, seeds 1 to 10, in both grades,
with the flagged interval of the fourth run (``chase,flagged``) against the
bench's design rate (run record of the release 3.0 launch figures). Both
launch goals hold at every seed: the 64-cycle interval lies 11.8 to 16.0%
under 4 cycles in both grades, and the 80-cycle interval at 1.0 GHz 7.4 to
8.0% under. The materializer of release 3.0 also launches faster than that of
release 2.1 at the 64-cycle trip (3.449 cycles against 3.914 at 1.000 ns,
seed 1), since a launch no longer waits at the ring head for the previous
one's handoff (section 4.6).

==========  ===============  ===============  ===============
Grade       64-cycle trip    80-cycle trip    Flagged (4.467)
==========  ===============  ===============  ===============
800 MHz     3.359 to 3.528   3.681 to 3.719   4.542 to 4.611
1.0 GHz     3.430 to 3.488   3.680 to 3.703   4.553 to 4.592
==========  ===============  ===============  ===============

Synthesis at 45 tags gives 68,652 cells (10,936 µm²) with 20,860
flip-flops, against 66,238 cells and 19,797 flip-flops at 36 tags in
release 2.1 (+3.6% and +5.4%).

The trial synthesis gave 60,287 cells at 32 tags and 61,114, 62,195, 62,964
and 63,886 cells at 36, 40, 44 and 48 tags, so ``READ_TAGS`` was 36 up to
release 2.1. Each tag costs about 127 flip-flops of tag table and read-2
queue.

The planned size of about 50,000 cells is corrected to the synthesized count.
At the RTL freeze the block synthesized to 60,834 cells, and the held slots of
section 4.8.1 brought it to 64,781 cells (10,326 µm²) with 19,760 flip-flops.
The difference from the plan comes mostly from the tracker, which keeps the
state of all 256 slots in flip-flops, where the plan had put it in the macro
behind a cache of eight counts (Design Review, case S1). The cells of each
unit, synthesized alone without timing constraints, are given in the
following table. Flat synthesis shares logic across units, so the sum differs
from the flat count by about 1%.

========================  ========  ===========  ===========
Unit                      Cells     Area (µm²)   Flip-flops
========================  ========  ===========  ===========
``skj_tracker``           30,977    3,749.3      4,029
``skj_resolver``          15,959    3,340.3      8,335
``skj_dispatch_fifo``     3,695     785.3        2,076
``skj_ingress``           3,234     458.9        810
``skj_packet_ring``       3,224     589.0        1,445
``skj_line_staging``      1,982     289.9        663
``skj_slot_store``        1,625     256.5        665
``skj_materializer``      1,608     257.0        687
``skj_formatter``         1,378     216.5        550
``skj_registers``         1,317     192.0        314
``skj_completion_fifo``   533       114.9        288
``skj_reset_control``     124       18.9         42
Sum of the units          65,656    10,268.5     19,904
Flat synthesis            64,781    10,326.3     19,760
========================  ========  ===========  ===========

Two reductions of state are known and not made, since the function is kept
as specified: read 1 could keep its tag for read 2, so that the read-2 queue
would hold only tag numbers (about 1,900 flip-flops), and the dispatch FIFO
could hold two entries in place of four (1,024 flip-flops).

The staging pool also bounds flagged launches, which hold two indices
each. From the stage counts of section 4, the line index is held from its
take at the start of the ring A read to its free after the materializer's
reads: 3 cycles of ring read, 66 from the read-1 address load to its
stage 1 (the address handshake, the 64-cycle round trip and the input
register), 2 to the read-2 address load, 66 for read 2, 4 from its stage 1
to the materializer's start (stage 2, the launch context's count and the
head status register), and 2 to the free, 143 cycles in all. The grid index
is taken when the launch reaches the front of pickup, at least one cycle
before read 1 issues, and freed one cycle after the line index, so it is
held 142 cycles or less. Two indices of 64 held 143 cycles allow one flagged
launch every 4.47 cycles, the same as the tag bound at 45 tags
(201 / 45 = 4.467). In the flagged run at 45 tags (1.000 ns, seed 1) the
indices were held 145.7 and 142.8 cycles on average, the excess being
waits for the address register and the head, and the interval was 4.566
cycles, 2.2% over the tag bound.

The materializer of release 2.1 started a launch only once the previous one
was handed to the slot store. Its flagged launches then took about five
cycles each at the ring head (two serial reads of the low staging macro,
three edges each, and the R-path writes that win that macro), the launches
queued at the head held their indices 167.6 and 164.4 cycles, and the
flagged interval at 45 tags was 5.171 cycles against 4.467 (Design Review,
finding W6). The flagged rate is not a sign-off goal; the bench checks it
within 5% of the larger of the tag bound and its own pool estimate of
4.375 cycles.

5.3 Port occupancy
==================

The occupancy of each single-port macro, and of the other resources that
several requests use, at one unflagged launch every 4 ``clk_fab`` cycles is
given in the following table. No macro port may exceed 75%, to leave room for arbitration.

=============================  ======================================================  ============================
Resource                       Work per launch                                         Busy
=============================  ======================================================  ============================
Ring macro A                   Beat 0 write, pickup read, materializer read            3 of 4 (75%)
Ring macro B                   Beat 1 write, materializer read                         2 of 4 (50%)
Staging macro, low             Read 1 write, materializer read                         2 of 4 (50%)
Staging macro, high            Read 2 write, materializer read                         2 of 4 (50%)
Slot macros (each of four)     Materializer write, dispatch reader read                2 of 4 (50%)
Tracker macro                  Allocation write, retire read                           2 of 4 (50%)
AR register                    Two loads                                               2 of 4 (50%)
R intake                       Two beats                                               2 of 4 (50%)
Tags, 45 of them               134 tag-cycles                                          134 of 180 (74%)
Tags, 48 of them               134 tag-cycles                                          134 of 192 (70%)
Dispatch port (``clk_se``)     Two beats in 4 ``clk_fab`` cycles (5 ns or 4 ns)        2 of 5 (40%) at 800 MHz,
                                                                                       2 of 4 (50%) at 1.0 GHz
=============================  ======================================================  ============================

A child launch costs the tracker macro the same two accesses as a root,
because registrations and decrements act on the flip-flop counts. Ring macro A
bounds the interval at 3 cycles, below the tag bound for every allowed
``READ_TAGS``. A flagged launch adds a write and a read to the low staging
macro, so a stream of flagged launches keeps it 4 of 4.57 cycles busy (88%)
at 45 tags. The materializer serves it without gaps only because two
launches share the build (section 4.6). The flagged rate is not a sign-off
goal.

5.4 Completion rate
===================

The tracker must take one completion every 2 ``clk_se`` cycles (2.0 ns),
sustained in bursts of 128 events of childless launches, of siblings under one
parent and of siblings under 16 or more parents. In ``clk_fab`` terms this is
one event every 1.6 cycles at 800 MHz and every 2 cycles at 1.0 GHz. Each
such completion retires its slot and costs one tracker macro read, and the
last sibling under a parent adds one more read for the parent. At 800 MHz the
macro port is then busy 1 of every 1.6 cycles (62.5%). With launches
continuing at one every 4 cycles the allocation writes add 0.4 accesses, and
the port is 87.5% busy for the length of the burst. This exceeds the 75% rule
for up to 128 events (about 256 ns). At 1.0 GHz the same burst keeps the port
50% busy, and 75% with the allocation writes. Retire reads win the
port, so allocation waits and the launch rate dips during such a burst. No
bench figure measures this combined case.

5.5 Chains of nested launches
=============================

A child packet can only be written after its parent kernel runs, so a chain of
nested launches advances by one level per packet-to-dispatch latency of the
block plus the kernel's own time. The latency is about 150 ``clk_fab`` cycles
(about 190 ns at 800 MHz and 150 ns at 1.0 GHz) with the 64-cycle round
trip. Its main parts are two AXI round
trips of 65 cycles, the 3-cycle chase, pickup and materialization, and the
dispatch crossing. Read 3 of a flagged child is issued together with read 1
and adds no time. The 150-cycle figure is an estimate from the stage counts and
is not a bench figure. Retiring a finished chain costs one tracker macro read
per level (section 4.8).

===========
6. Memories
===========

Every memory is an SRAM macro of the kit, behind a wrapper, clocked by
``clk_fab``. The nine instances are given in the following table. The macro
inside every wrapper is named ``u_macro``.

=================================  ====================  ===================  ===============  ==================================
Instance                           Wrapper               Macro                Size (µm)        Contents
=================================  ====================  ===================  ===============  ==================================
``u_ring_a``                       ``skj_sram_64x256``   fakeram7_64x256      33.25 x 46.80    Packet beat 0
``u_ring_b``                       ``skj_sram_64x256``   fakeram7_64x256      33.25 x 46.80    Packet beat 1
``u_stage_lo``                     ``skj_sram_64x256``   fakeram7_64x256      33.25 x 46.80    Low halves of read 1 and read 3
``u_stage_hi``                     ``skj_sram_64x256``   fakeram7_64x256      33.25 x 46.80    High half of read 2
``u_slot_0``                       ``skj_sram_256x128``  fakeram_256x128      16.72 x 84.00    Dispatch state, bits 127:0
``u_slot_1``                       ``skj_sram_256x128``  fakeram_256x128      16.72 x 84.00    Dispatch state, bits 255:128
``u_slot_2``                       ``skj_sram_256x128``  fakeram_256x128      16.72 x 84.00    Dispatch state, bits 383:256
``u_slot_3``                       ``skj_sram_256x128``  fakeram_256x128      16.72 x 84.00    Dispatch state, bits 511:384
``u_tracker_mem``                  ``skj_sram_256x32``   fakeram7_256x32      8.36 x 42.00     Parent links
=================================  ====================  ===================  ===============  ==================================

The macros take 12,193 µm² in all. They are single-port. A write at a clock
edge with ``ce_in`` and ``we_in`` high stores ``wd_in``, and a read returns
``rd_out`` in the next cycle only. Read data is not used in any other cycle,
and the simulation models drive X there. The project keeps its own simulation
model of every macro, because the kit's view of fakeram7_64x256 is an empty
stub.

The kit gives these macros typical timing only. Sign-off derates them by 10%,
and every figure that rests on their timing is an estimate. This covers the
slack of every macro path, the hold fixing at the macro inputs (about 50 ps
each) and the static IR drop, which assumes 3 mW per macro. Registers sit
beside every macro pin group to keep the macro paths short.

======================
7. Clocks and resets
======================

7.1 Clocks
==========

``clk_fab`` drives every unit except the formatter and the ``clk_se`` halves
of the crossings. It comes in two grades, 800 MHz (1.25 ns) and 1.0 GHz
(1.000 ns), which are the HBM3 rates of 6.4 and 8.0 Gb/s per pin divided by
8. ``clk_se`` runs at 1.0 GHz (1.00 ns) in both grades and is asynchronous to
``clk_fab``. One layout serves both grades. It is built against the
constraints of the 1.0 GHz grade and signed off with those of each grade
(section 10.1). In scan shift both clock ports run at 10 ns (100 MHz) in both
grades. Every register bank of 32 bits or more that loads only on an enable
is clocked through ``skj_clock_gate``.

7.1.1 Port budgets
------------------

The ports of each interface are timed against the clock of that interface,
with their delays counted from the mean arrival of the clock at the block's
registers. The ``clk_fab`` interfaces keep in the 1.0 GHz grade the shares of
the period that they have at 800 MHz, and the ``clk_se`` interfaces keep
their times, since ``clk_se`` is the same in both grades. The budgets, which
apply to the input and the output delay alike, are given in the following
table.

=========================  =====================================  ===========  ======  =======  =======
Interface                  Ports                                  Clock        Share   800 MHz  1.0 GHz
=========================  =====================================  ===========  ======  =======  =======
Packet stream              ``pkt_*``                              ``clk_fab``  40%     500 ps   400 ps
AXI read address           ``axi_ar*``                            ``clk_fab``  44%     550 ps   440 ps
AXI read data              ``axi_r*``                             ``clk_fab``  40%     500 ps   400 ps
AHB-Lite                   ``ahb_*``                              ``clk_fab``  54.4%   680 ps   544 ps
Other ``clk_fab`` ports    Scan chains 0 to 13, ``scan_en``,      ``clk_fab``  40%     500 ps   400 ps
                           ``test_mode``
Dispatch                   ``disp_*``                             ``clk_se``   45%     450 ps   450 ps
Completion                 ``cmpl_*``                             ``clk_se``   40%     400 ps   400 ps
Other ``clk_se`` ports     Scan chains 14 and 15, ``scan_en``,    ``clk_se``   40%     400 ps   400 ps
                           ``test_mode``
=========================  =====================================  ===========  ======  =======  =======

``scan_en`` and ``test_mode`` are timed against both clocks. The minimum
delays are 0 on every port. The drivers, loads and shift budgets of the ports
are given with the locked limits (section 10.1).

7.1.2 Crossing bound
--------------------

Every path between the two clocks ends on a synchronizer or on FIFO storage
that a synchronized Gray pointer qualifies (section 4.9). These paths are
bounded by a maximum delay of 800 ps with the clock latency left out, in both
directions and in both grades, and their hold is not checked. Releases 1.0
and 1.1 used 1,000 ps.

The maximum delay bounds the path of each bit alone, so two changes of a
Gray pointer one source period apart can reach the synchronizer out of
order, and the synchronizer can then sample a value that the pointer never
held. Under the old bound of 1,000 ps, a change that takes the whole bound
on one bit is overtaken by the next change when that takes 45 ps on another
bit and the clock reaches the two launching registers 50.6 ps apart (Design
Review, finding G5). This can happen at 1.0 GHz, and already at 800 MHz for
the pointers launched on ``clk_se``.

The pointer changes at most once per source period T. With d_max and d_min
the longest and shortest delay of the pointer's bits, and s_launch and
s_capture the register spreads of the launching and capturing clocks, the
later change cannot overtake the earlier one while

   d_max + s_launch + s_capture <= T + d_min.

The bound takes the shorter source period of either grade, T = 1,000 ps
(``clk_se`` in both grades and ``clk_fab`` at 1.0 GHz), with d_min of 0 or
more and the spread targets of both clocks at SS (50 ps each, section 7.1.3).
This allows d_max = 1,000 - 50 - 50 = 900 ps. The bound of 800 ps leaves a
further 100 ps for the spread of the tree at the synchronizer and pointer
registers, which can exceed the figure of the whole clock under OCV. The
bound also keeps the FIFO entries settled before the synchronized pointer
exposes them.

7.1.3 Clock tree targets
------------------------

The targets of both clock trees at each corner are given in the following
table. Register spread is the latest less the earliest arrival at the
register clock pins of one clock, and insertion delay is the latest arrival
there, both in functional mode with the constraints' derates. The project's
clock report checks them on the final layout at every corner and mode, and
fails where a spread is over its target.

==========================  ===========================  ======  ======  ======
Target                      Clock                        SS      TT      FF
==========================  ===========================  ======  ======  ======
Register spread             ``clk_fab`` and ``clk_se``   50 ps   38 ps   32 ps
Insertion delay             ``clk_fab``                  450 ps  345 ps  290 ps
Insertion delay             ``clk_se``                   360 ps  275 ps  230 ps
Clock-pin slew              ``clk_fab`` and ``clk_se``           60 ps
==========================  ===========================  ======  ======  ======

The slew of 60 ps at TT is the sign-off limit. The tree builder aims at
45 ps, which leaves room for the nets that the router takes round the
macros.

The size of the trees follows from the floorplan. Both clock ports sit in
the test group at the east end of the south edge. A trunk runs from the port
to a root buffer at the centre of the clock's sinks, and levels of BUFx12f,
BUFx8 and BUFx4 (SLVT) fan out from there to leaf clusters of 24 sinks, with
buffers at most 50 µm apart. The ``clk_fab`` sinks fill the whole core
(228.96 x 190.08 µm in the die of 233.28 x 194.40 µm). The trunk to the
centre and the path on to the farthest leaf each run about half the core's
width plus half its height, so the path from the port to the farthest
register is about 420 µm long and passes at least eight buffers before the
leaf levels. The ``clk_se`` tree stays near the dispatch and completion pins
and is shorter.

The targets are set by the setup and hold that they cost.

* Spread costs setup and hold one for one on the worst path. The target at
  SS is 50 ps, 5% of the 1.0 GHz period. The targets at TT and FF scale with
  the delay of the tree, which in the 800 MHz ``clk_fab`` tree was 0.764 and
  0.642 of its delay at SS (343.1 and 288.3 ps against 449.4 ps).
* Insertion costs through the 5% OCV derates on the part of the tree below
  the last common buffer. This is about 10% of the insertion in setup, 45 ps
  at SS for 450 ps, and about 29 ps in hold at FF, which hold repair covers.
  The targets at SS hold the insertion near that of the 800 MHz trees
  (449.4 and 351.3 ps), and those at TT and FF are scaled in the same way
  and rounded to 5 ps.

The 800 MHz trees of release 1.0 meet these targets. Their late arrivals at
the register clock pins are given in the following table.

=========  ======  ====================  =======
Clock      Corner  Registers             Spread
=========  ======  ====================  =======
clk_fab    SS      409.8 to 449.4 ps     39.5 ps
clk_fab    TT      312.7 to 343.1 ps     30.4 ps
clk_fab    FF      259.5 to 288.3 ps     28.9 ps
clk_se     SS      340.3 to 351.3 ps     11.1 ps
clk_se     TT      261.8 to 268.9 ps     7.1 ps
clk_se     FF      217.7 to 224.7 ps     7.0 ps
=========  ======  ====================  =======

The trees of release 3.4, built of BUFx8 and BUFx12f alone, meet the
``clk_fab`` spread targets at SS and TT and miss the one at FF by 1.0 ps, and
their ``clk_fab`` insertion meets its targets at SS and TT and lies 0.3 ps
over the one at FF, as given in the following table (func mode, on the
sign-off parasitics of the 3.4 layout). The spread at FF is listed as a miss
(run record of release 3.4).

=========  ======  ====================  =======
Clock      Corner  Registers             Spread
=========  ======  ====================  =======
clk_fab    SS      394.3 to 436.8 ps     42.5 ps
clk_fab    TT      305.2 to 340.0 ps     34.8 ps
clk_fab    FF      257.2 to 290.3 ps     33.0 ps
clk_se     SS      322.3 to 331.1 ps     8.8 ps
clk_se     TT      250.5 to 259.2 ps     8.7 ps
clk_se     FF      212.4 to 221.1 ps     8.7 ps
=========  ======  ====================  =======

The tree builder's own skew bound of 25 ps is a setting of the builder and
not a target, because that tree, which closed timing, is over it at every
corner (Design Review, finding G2). A target that the tree still misses
after three attempts is listed as a miss with its figure.

7.2 Internal resets
===================

``rst_fab_n`` is the fabric reset and also the reset of the AXI and AHB
interfaces. ``rst_se_n`` is the dispatch-side reset of the dispatch and
completion interfaces. Each is asserted asynchronously and released through a
2-stage ``skj_reset_sync`` in its own domain. Every other flip-flop has a
synchronous reset or none.

A synchronizer output asserts at the pin and not at a clock edge, so no
synchronous reset, clear, clock-gate enable or write strobe takes it. Each
takes a registered copy instead. The copy is a flip-flop of the same clock
with no reset, the second stage of a chain whose first stage is preset by the
pin beside the synchronizer's two, because a first stage may feed one
flip-flop only. The copy asserts at the first edge after the pin and releases
at the same edge as the synchronizer, so every other flip-flop takes a reset
at the same edge. This holds also when the pin falls again in the cycle after
a release, since the copy is then already 0 and takes the pin at the next
edge like every other assertion.
When the pin rises close to an edge, the two first stages can resolve one
edge apart. The ports then open at the later of the two releases, and a
register write held on the AHB port can take effect one edge early and again
when it completes. These registered copies
are ``fab_reset_q`` and ``se_cut_q`` on ``clk_fab`` and ``se_reset_q`` on
``clk_se``, all in ``skj_reset_control``. Only they sample the asynchronous
assertion, and they have the rest of a cycle to settle, as the second stage
has at the release. They are ordinary scan flip-flops, and
in ``test_mode`` a kit AND-OR cell bypasses each of them as the synchronizers
are bypassed. The clear handshakes and ``gen_clear`` take the synchronizer
outputs through their own 2-flop ``skj_sync``. The internal resets of
``skj_reset_control`` are given in the following table.

================  ========  ================================================================
Signal            Clock     Asserted while
================  ========  ================================================================
``fab_rst``       clk_fab   ``rst_fab_n`` is low, and for the synchronizer release after it
``fab_reset_q``   clk_fab   ``fab_rst``, from the first edge after the pin
``fab_clear``     clk_fab   ``fab_rst``, or a fabric-initiated handshake is open, or a dispatch-initiated clear is served
``fab_xclear``    clk_fab   The fabric side clears its FIFO pointers, after the ``clk_se`` side has acknowledged
``se_rst``        clk_se    ``rst_se_n`` is low, and for the synchronizer release after it
``se_reset_q``    clk_se    ``se_rst``, from the first edge after the pin
``se_rst_fab``    clk_fab   ``rst_se_n`` is low, and for the synchronizer release after it
``se_cut_q``      clk_fab   ``se_rst_fab``, from the first edge after the pin
``se_clear``      clk_se    ``se_reset_q``, or a dispatch-initiated handshake is open
``se_freeze``     clk_se    A fabric-initiated clear is served
``se_xclear``     clk_se    The ``clk_se`` side clears its FIFO pointers, after the fabric side has stopped or acknowledged
``gen_clear``     clk_fab   ``fab_rst`` while ``rst_se_n`` is seen low through a synchronizer
================  ========  ================================================================

The resets act on the units as follows.

* ``fab_reset_q`` resets the registers, the AHB logic, the AR register, the
  tag table and the R input stage. An R beat sampled at the first ``clk_fab``
  edge after the pin, which the port did not accept, is dropped.
* ``fab_clear`` resets the ingress, the ring pointers, the resolver contexts
  and read-2 queue, the staging pool, the materializer, the dispatch queue and
  the tracker, with the generation and held-slot rules of section 4.8.1.
* ``fab_xclear`` resets the dispatch FIFO write pointer and the completion FIFO
  read pointer. It is not driven by ``fab_rst`` directly, so that the FIFO is
  never cleared while the ``clk_se`` side may still read it (Design Review,
  case S3).
* ``se_cut_q`` clears the ingress input register, skid buffer and framing,
  so that a packet cut by ``rst_se_n`` is dropped before the launch clear
  reaches ``clk_fab``. At 1.0 GHz the clear comes about 5.7 ns after the pin,
  while a joined packet can reach the AR register in 5 cycles. Every ingress
  flip-flop takes this clear at the second ``clk_fab`` edge after the pin.
  The beat taken at the first edge is framed in the cycle before that edge,
  in which the clear already holds back the ring write, the child
  registration and the bad-packet event. That beat is therefore discarded
  without a count, and no ring entry is made of beats from both sides of the
  pin. ``se_cut_q`` also holds ``pkt_ready`` low from the first edge after
  the pin.
* ``se_clear`` resets the formatter with its hold register and the completion
  intake. A completion event sampled at the first ``clk_se`` edge after the
  pin, which the port did not accept, is dropped.
* ``se_xclear`` resets the dispatch FIFO read pointer and the completion FIFO
  write pointer.
* ``se_freeze`` stops the formatter from taking new entries and holds
  ``cmpl_ready`` low. The dispatch in the hold register is kept and still
  presented.
* ``gen_clear`` clears every slot generation to 0.

The valid and ready outputs of each interface are gated by the reset pin, by
the synchronizer output and by its registered copy, so they fall in the same
instant as the pin and rise at the edge at which both release. No flip-flop
uses these gated signals.

7.3 Fabric-initiated clear
==========================

A low ``rst_fab_n`` starts the four-phase handshake below. The request and the
acknowledge each pass a 2-flop ``skj_sync``.

1. ``fab_rst`` forces the fabric state machine to its request state, with
   ``fab_clear`` and the request asserted.
2. The ``clk_se`` responder sees the request, asserts ``se_freeze``, clears its
   FIFO pointers and asserts the acknowledge.
3. The fabric side sees the acknowledge, clears its FIFO pointers with
   ``fab_xclear`` for two cycles and then drops the request, so the pointers'
   jump to zero has settled in ``clk_se`` before the freeze ends.
4. The responder sees the request low, drops the acknowledge and leaves
   ``se_freeze``.
5. The fabric side sees the acknowledge low and leaves ``fab_clear``.

The acknowledge never waits for ``disp_ready``. The formatter keeps the
dispatch that it presents in its hold register, which the handshake does not
clear, so the dispatch port finishes a started dispatch without holding up the
clear. An acknowledge that waited for ``disp_ready`` could deadlock, because
the dispatcher may be waiting for packets that the cleared fabric side cannot
accept (Design Review, case S4).

7.4 Dispatch-initiated clear
============================

A low ``rst_se_n`` starts the same handshake in the other direction.

1. ``se_rst`` forces the ``clk_se`` state machine to its request state, with
   ``se_clear`` and the request asserted.
2. The fabric responder sees the request, asserts ``fab_clear`` and
   ``fab_xclear``, acknowledges and sets the se-reset bit of STATUS.
3. The ``clk_se`` side sees the acknowledge, clears its FIFO pointers with
   ``se_xclear`` for two cycles and then drops the request. Its pointers are
   not cleared by ``se_rst`` directly, so the fabric side, which may still read
   the completion FIFO until its own clear starts, never sees a pointer jump
   that would expose an unwritten entry.
4. The responder sees the request low, drops the acknowledge and leaves the
   clear.
5. The ``clk_se`` side sees the acknowledge low and leaves ``se_clear``.

The AR register is kept during this clear, so a pending ``axi_arvalid`` stays
until it is accepted, and every busy tag becomes an orphan (section 4.3).

7.5 Reset length and recovery
=============================

Each reset pin must be held low for at least 10 ns with both clocks running,
which is 8 ``clk_fab`` cycles at 800 MHz and 10 at 1.0 GHz. When both pins
are low for at least 10 ns together, every generation is cleared to 0. When they overlap for a shorter time, the
generations are either cleared or advanced and the held bits either cleared
or set as for one reset (the outcome is free), so any
overlap of the two resets must be treated as both together: the dispatcher
and every running kernel are then reset as well (Interface Specification,
section 7, rule 7). A reset of one domain that falls less than 4
``clk_fab`` cycles after the other pin rises counts as overlapping it, and
the dispatcher and every running kernel must then be reset as well. At power-up both pins must be low together for at least
10 ns, which gives every generation a defined value. The 10 ns cover the
synchronous resets of both domains (at least 8 ``clk_fab`` and 10 ``clk_se``
edges) and the 2-flop sampling of ``rst_se_n`` that ``gen_clear`` needs, with
margin. The handshakes continue after the pin
rises and need no longer pulse.

After ``rst_fab_n`` alone rises, the fabric side leaves its clear and
``pkt_ready`` rises within 24 ``clk_fab`` cycles. After ``rst_se_n`` alone
rises, dispatch and completion traffic resumes within 24 ``clk_se`` cycles.
When both resets were asserted, both handshakes close before traffic resumes.

7.6 State after a reset
=======================

What each reset clears and what survives it is given in the following table.

=================================  =====================  =====================  =====================
State                              ``rst_fab_n`` alone    ``rst_se_n`` alone     Both together
=================================  =====================  =====================  =====================
Registers, AHB logic               Reset                  Kept                   Reset
STATUS se-reset bit                Cleared                Set                    Set
AR register and tag table          Reset                  Kept, tags orphaned    Reset
Launch state (``fab_clear``)       Cleared                Cleared                Cleared
Slot generations                   Advanced if allocated  Advanced if allocated  Cleared to 0
Slot held bits                     Set if allocated and   Set if allocated and   Cleared
                                   not completed, else    not completed, else
                                   kept                   kept
Held slot count                    Raised by the slots    Raised by the slots    Cleared
                                   that become held       that become held
Clear count                        Advanced               Advanced               0 or 1
Fabric FIFO pointers               Cleared after ack      Cleared                Cleared
Formatter hold register            Kept, finished         Cleared                Cleared
``clk_se`` FIFO pointers           Cleared                Cleared                Cleared
Macro contents                     Kept, unreachable      Kept, unreachable      Kept, unreachable
=================================  =====================  =====================  =====================

Every launch in flight is abandoned by either reset. The completions of slots
that existed before the reset are stale and are dropped, because their
generations have advanced, and the slot of a launch that had not completed is
held until that completion arrives or software releases it (section 4.8.1). The port-level view of each reset is given in the
Interface Specification, section 9.

================
8. Scan and test
================

The block is full scan. Every flip-flop is a scan flip-flop except the two
stages of each reset synchronizer. The kit's scan flip-flops have no
asynchronous reset, which is why the design uses synchronous resets
throughout. In ``test_mode`` each synchronizer output and each registered
reset copy follows its reset pin, so both internal resets are controlled from
the pins. Every ICG cell has its
test enable tied to ``scan_en``, so the gated clocks run during shift.

There are 16 chains, and no chain mixes clocks. Chains 0 to 13 are clocked by
``clk_fab`` and chains 14 and 15 by ``clk_se``. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by location after
the first global placement and ordered again once the clock tree is built:
each chain then visits the leaves of the tree in a serpentine and every
flip-flop of a leaf in a row, so that most links join flip-flops of one leaf
and need no hold repair. Each ``scan_out`` is gated by ``scan_en``. In the RTL
``scan_out`` is tied to 0, so chain contents are only seen in the netlist after
stitching. The two modes of the
block are given in the following table.

==========  ===========  =============  ======================================  ==================================
Mode        scan_en      test_mode      Clocks                                  Port budget
==========  ===========  =============  ======================================  ==================================
func        0            0              ``clk_fab`` 1.25 or 1.000 ns by grade,  By interface (section 7.1.1)
                                        ``clk_se`` 1.00 ns
shift       1            1              10 ns on both ports                     3.0 ns on every port
==========  ===========  =============  ======================================  ==================================

Capture runs the functional paths at the shift clock, which the ``func``
timing of either grade covers, so capture is not a separate timing mode. The scan
shift is checked by a simulation through every chain of the stitched netlist.

============================
9. Floorplan and clocking
============================

9.1 Outline
===========

The die is a rectangle of exactly 1.2 to 1, sized for a utilization of 50% of
the core, counting the macros, at the synthesized cell area of the RTL freeze
(commit ``6f0035e``). It stays fixed through later RTL changes. Its height is
a whole number of 2.16 µm macro-grid steps, and each step moves the width by
2.592 µm, which is six steps of the 0.432 µm site and M5 track grid, so both
sides lie on their grids. A margin of 2.16 µm separates core and die. The
derivation is given in the following table.

============================  ==========================================================
Quantity                      Value
============================  ==========================================================
Cell area at the RTL freeze   9,809.8 µm² (60,834 cells)
Macro area (core count)       11,917 µm²
Core area at 50%              (9,809.8 + 11,917) / 0.5 = 43,454 µm²
Die height H                  Nearest 2.16 µm step to the solution of
                              (1.2 H - 4.32) (H - 4.32) = 43,454, 194.25 µm: 194.40 µm
Die width                     1.2 x 194.40 = 233.28 µm (540 grid steps of 0.432 µm)
Die area                      45,349.6 µm²
Core                          228.96 x 190.08 µm (43,520.7 µm², 704 rows of 0.27 µm)
Utilization at the freeze     49.9%
============================  ==========================================================

The floorplan script derives the die in the same way, and the floorplan check
requires the width to be within one 0.432 µm step of 1.2 times the height. The
late RTL change of section 4.8.1 raised the cell area to 10,326 µm², which
gives 51.1% in the same core.

9.2 Macro placement
===================

The macros sit in two tiers that follow the data flow. Macro signal pins are
on M4 along the west edge of every macro. Macros stand in facing pairs, the
left one mirrored about its vertical axis, so that both pin edges face one
channel and the address and data logic of a pair sits in that channel.

* The south tier holds the ring pair (``u_ring_a``, ``u_ring_b``) above the
  packet pins and the staging pair (``u_stage_lo``, ``u_stage_hi``) above the
  AXI read data pins. Ingress and pickup sit around the ring pair. The
  resolver, the chase path and the AR register sit in the port band between the
  AR and R pins.
* The north tier holds the slot pairs (``u_slot_0`` with ``u_slot_1``,
  ``u_slot_2`` with ``u_slot_3``) on the north edge, and ``u_tracker_mem`` in
  the north-east corner with the free pick beside it, 14 µm from the east core
  edge. The materializer sits between the tiers.

The channel widths are given in the following table. A ring or staging
channel holds about 1,040 macro pins, with their registers and the hold buffers
of 528 inputs. At 12 µm such a channel would be 95% full, so these channels
are 24 µm.

=====================  ==========  ===============  ===============  ====================
Pair                   Channel     Pair width       Signal pins      Channel per pin
=====================  ==========  ===============  ===============  ====================
Ring, staging          24 µm       90.5 µm          1,042            1.08 µm²
Slots                  12 µm       45.4 µm          534              1.89 µm²
=====================  ==========  ===============  ===============  ====================

Macros sit flush with the core edge or at least 14 µm from it, so that every
row beside a macro has tap cells. The tracker macro and the slot state around
it draw the densest current of the block. Flush with the east edge, the
macro lay 16 µm from the nearest VSS feed line, and the static drop on VSS
reached 4.4%. At 14 µm from the edge it lies between the VSS line at
x = 206.64 µm and the VDD line at x = 221.64 µm (section 9.4). The backs of neighbouring pairs are 14 µm
apart for the same reason. Paths between the north tier and the south
band are registered at both ends. Channels that hold a pair's logic carry no
placement blockage, and channels that carry only wires get soft blockages
against crowding.

9.3 Pins
========

All 1,303 pins sit on the south edge on M3 and M5, in the order of the port
table of the Interface Specification, section 2, from west to east. Every bus
is in ascending bit order. The groups are the packet stream (259 pins), the
AXI read address (76), the AXI read data (523), the dispatch port (259), the
completion port (34), AHB-Lite (114) and clocks, resets and test (38). Spread
evenly over a 224.5 µm edge this is 0.34 µm per pin on each layer, 9 M3
tracks or 7 M5 tracks. The pin script spreads the packet pins under the ring
pair and the AXI pins under the staging pair. The remaining 445 pins then
share about 43 µm at the east end, about 0.2 µm per pin on each layer (4 M5
tracks). These spacings rest on the estimated width.

9.4 Power grid
==============

M1 and M2 carry the follow-pin rails. M5 straps run over the logic and over the
macros, whose M4 supply pins they join. M6 and M7 straps bring the current in
from the chip grid, which feeds the block at points on M7 on a 30 µm pitch in
both directions.

The M7 straps are placed on the feed lattice. With a die width W and the offset
a = (W mod 30) / 2, the VDD straps lie at x = a + 30i µm and the VSS straps at
x = a + 15 + 30i µm, and the feed points lie at y = 30j + 15 µm on them. Since
W = 30k + 2a, mirroring a copy about its vertical axis moves x = a + 30i to
a + 30(k - i), which is again a VDD position, and the VSS positions map to VSS
in the same way. Every copy therefore meets the chip's feed points when its
origin sits on the chip's 30 µm grid, with the chip's VDD
lines at a (mod 30) from that grid. For the die width of 233.28 µm the offset
is a = 11.64 µm: VDD lines lie at x = 11.64 to 221.64 µm (eight lines) and
VSS lines at x = 26.64 to 206.64 µm (seven lines), each with feed points at
y = 15 to 165 µm. The signal pins do not share this symmetry: the width is a
whole number of M3 and M5 pitches, so a mirrored copy puts its pins half a
track off, and the copies are placed unmirrored (Integration Notes, section 3).

Straps take at most 25% of the M6 and M7 tracks. On M7 this allows a strap,
with its spacing, to block at most 3.75 µm (58 tracks of 0.064 µm) of every
15 µm. The static drop is held within 3% per rail at the SS corner (18.9 mV at
0.63 V) with every macro at 3 mW. Nothing is drawn on M8, M9, V7 or V8.

9.5 Clock distribution
======================

Both clock ports sit in the test group at the east end of the south edge. The
``clk_fab`` tree spans the whole core. The ``clk_se`` tree is small and stays
near the dispatch and completion pins, where the formatter and the ``clk_se``
halves of the FIFOs are placed. Port registers sit in the south band, and the
skew at port registers is checked at sign-off. Clock gates are placed with the
register banks that they drive, and no tree wire is longer than 50 µm. Both
trees are built to the register spread, insertion delay and clock-pin slew
targets of section 7.1.3, which the project's clock report checks on the
final layout at every corner and mode.

The macro clock pins are left off the tree while it is built. Each is then
driven by a buffer from the tree net that clocks it about 40 ps ahead of the
registers around it at the fast corner. The macros' inputs need about 50 ps of
hold (section 6), which the lead covers, and their read paths, which limit
setup, gain it.

=============
10. Sign-off
=============

10.1 Locked limits
==================

The sign-off limits are locked in two files, one per grade of ``clk_fab``.
Each grade is signed off on the same layout with its own configuration and
functional constraints, and both with the same shift constraints, as given in
the following table.

=====================  ==========================================  ==========================================
Item                   800 MHz grade                               1.0 GHz grade
=====================  ==========================================  ==========================================
Limits                 ``signoff/skipjack_kle.limits.toml``        ``signoff/skipjack_kle_1ghz.limits.toml``
Configuration          ``signoff/skipjack_kle.toml``               ``signoff/skipjack_kle_1ghz.toml``
Functional mode        ``constraints/skipjack_kle_func.sdc``       ``constraints/skipjack_kle_1ghz_func.sdc``
Shift mode             ``constraints/skipjack_kle_shift.sdc``      ``constraints/skipjack_kle_shift.sdc``
=====================  ==========================================  ==========================================

The two limits files differ only in the ``clk_fab`` period and in the form of
the ``clk_fab`` port budgets, which the 1.0 GHz file gives as shares of the
period. The limits are given in the following table. Timing is checked with
extracted parasitics and 5% OCV at SS (0.63 V, 100 C), and hold also at FF.

==============================  ==========================================================
Limit                           Value
==============================  ==========================================================
Functional clocks               ``clk_fab`` 1.25 ns (800 MHz) or 1.000 ns (1.0 GHz),
                                ``clk_se`` 1.00 ns in both
Shift clocks                    10 ns on both
Setup uncertainty               38 ps on ``clk_fab`` and in shift, 30 ps on ``clk_se``
Hold uncertainty                10 ps
Static IR drop                  3% per rail at SS, 3 mW per macro
Top routing and supply layer    M7
Cell count ceiling              100,000
Bench goals                     Section 10.2
==============================  ==========================================================

The port budgets of section 7.1.1 stand in the two files as given in the
following table, each for the input and the output delay alike. Every port
has a driver of BUFx4_ASAP7_75t_L and a load of 10 fF in both files. Ports
that no interface names get 40% of their clock's period, and in shift every
port gets 3.0 ns.

=======================  ============  ==================  ====================
Interface                Ports         800 MHz file        1.0 GHz file
=======================  ============  ==================  ====================
Packet stream            ``pkt_*``     500 ps              40% of the period
AXI read address         ``axi_ar*``   550 ps              44% of the period
AXI read data            ``axi_r*``    500 ps              40% of the period
Dispatch                 ``disp_*``    450 ps              450 ps
Completion               ``cmpl_*``    400 ps              400 ps
AHB-Lite                 ``ahb_*``     680 ps              54.4% of the period
=======================  ============  ==================  ====================

The ceiling of 100,000 cells is twice the planned size on purpose, because
synthesis settings alone move the count by half. The choice of ``READ_TAGS``
was meant to hold the planned size, but the synthesized block is above it at
every accepted value (section 5.2).

10.2 Bench figures
==================

The testbench prints each of the following lines in exactly one run.

+------------------------------------------+------------+----------------------------------------------+------------------------+
| Line                                     | Run        | Conditions                                   | Goal                   |
+==========================================+============+==============================================+========================+
| ``FIGURE launch_interval_cycles X``      | workload   | Unflagged packets, 64-cycle round trip, no   | X / max(4, 128 / N) at |
|                                          |            | back-pressure, at least 256 launches         | most 1.0, with N from  |
|                                          |            | measured in steady state                     | the tag_fill run       |
+------------------------------------------+------------+----------------------------------------------+------------------------+
| ``FIGURE read_tags N``                   | tag_fill   | Responses withheld. N is the most reads seen | Checked against        |
|                                          |            | outstanding                                  | ``READ_TAGS``          |
+------------------------------------------+------------+----------------------------------------------+------------------------+
| ``FIGURE completion_interval_cycles X``  | completion | Bursts of at least 128 back-to-back events,  | At most 2.0            |
|                                          |            | one of childless launches and one of         |                        |
|                                          |            | siblings under one parent. X is the larger   |                        |
|                                          |            | mean interval in ``clk_se`` cycles between   |                        |
|                                          |            | accepted events                              |                        |
+------------------------------------------+------------+----------------------------------------------+------------------------+
| ``FIGURE chase_latency_cycles N``        | chase      | One launch in flight, ``axi_arready`` high.  | At most 3              |
|                                          |            | N is the largest count of ``clk_fab`` edges  |                        |
|                                          |            | from the R handshake of read 1 to the edge   |                        |
|                                          |            | that loads read 2 into the AR register       |                        |
+------------------------------------------+------------+----------------------------------------------+------------------------+
| ``FIGURE launch_interval_trip80_cycles   | workload   | Step workload_trip80 after the workload      | Open: X / max(4, 128 / |
| X``                                      |            | step: the same packets with every read       | N) at most 1.0; the    |
|                                          |            | answered in 80 ``clk_fab`` cycles            | bench fails above      |
|                                          |            |                                              | max(4, 166 / N) + 5%   |
+------------------------------------------+------------+----------------------------------------------+------------------------+
| ``FIGURE workload_end_ns T``             | workload   | End of the 64-cycle workload step, the end   | None                   |
|                                          |            | of the power window                          |                        |
+------------------------------------------+------------+----------------------------------------------+------------------------+

The last line of a passing run is ``BENCH PASS``, and of a failing run
``BENCH FAIL``. The workload run also gives the switching activity for power,
from time 0 to the end of its 64-cycle step.

10.3 Project checks
===================

The following targets are not measured by the sign-off command and are
checked by the project's own scripts on the final layout.

* Utilization, macro keep-outs, pin sides, macro orientation, scan chains and
  routing layers against this specification.
* Strap track shares on M6 and M7, and the absence of shapes on M8, M9, V7 and
  V8.
* SLVT share of cells, at most 28%.
* Register spread, insertion delay and clock-pin slew at every corner and
  mode, against the targets of section 7.1.3.
* Scan shift simulation through every chain.
* Four-state simulation in which no control output is unknown after reset.

============================
11. Protocol model checking
============================

11.1 Models
===========

The slot protocol is model-checked in Murphi at the smallest sizes at which
requests collide. Two models are kept.

* The launch protocol model follows the messages between the packet stream,
  the ingress, the tracker, the formatter and the dispatcher (packets, child
  registrations, dispatches and completion events), with one reset of either
  domain alone or of both together. A message that a state does not expect is
  an error.
* The tracker pipeline model follows the tracker cycle by cycle, with its
  per-slot state, its parent-link table and only the stalls and bypasses of
  section 11.3.

Both check slot ownership, the child counts and parent links, dispatch order
and freedom from deadlock.

11.2 Results
============

The launch protocol model runs with 3 slots, 3 kernels reused for 5 launches,
2-bit generations, a 2-bit clear count and two resets per run, each of either
domain alone or of both together. With these sizes a slot abandoned by a
reset can be reused until its generation wraps. The software release of held
slots (section 4.8.1) is modelled as an agent that follows rule 6 of the
Interface Specification, section 7, and a later reset can come between any two
of its steps. The model passes in 5,196,475 states and 106 s on 2 threads, and
no counterexample was found against the rules of sections 2, 4.8 and 7. No
completion event or child registration of a launch dispatched before a reset
is applied to a launch made after it, a kernel held in the formatter across a
fabric reset still runs with its old slot and generation, and no held slot is
released while its abandoned launch can still send. The generation check at
retire (the parent's generation still matches) is never reached with a
mismatch. It is kept as a guard, and the testbench should never see it act.

The model is seen to fail on three changed designs. Without the generation
advance on a single-domain clear, the same slot and generation are handed out
twice. When the clear frees uncompleted slots instead of holding them, the
abandoned kernel still runs, its slot is reused, and the fifth launch is
given the slot and generation of the abandoned kernel. When the release write
ignores the clear count, a release decided after one clear frees the slot of
a launch that a second clear has abandoned.

The tracker pipeline model follows the tracker RTL cycle by cycle and passes
with 4 slots, 4 kernels, 2-bit generations and one clear, in 136,126 states
and about 11 s. Runs at 5 slots took 120 s without a clear and 407 s with a
clear and 3-bit generations, and passed. The pipeline model showed that the
first set of pipeline rules was not enough. Each rule below was added after a
counterexample, and removing it from the model brings the counterexample back.

* A retire read could return the parent link of the slot's previous launch
  while the allocation write of the new launch was still waiting. The head of
  the retire queue now waits while the allocation write register holds the
  same slot.
* A failed-launch decrement in the cycle in which a retire read returns its
  link was lost. The failed-launch decrement is refused in that cycle.
* The pipelined pick could offer the slot taken in the cycle before. The
  offer is gated by the allocation write register and masks the slot being
  allocated.
* A registration that waited for ring space in the ingress reached the
  tracker after its parent's completion, so the parent retired before the
  child was counted. The ring room and write priority of section 4.1 bound
  the registration to three cycles.

The pipeline model is seen to fail when a same-cycle decrement is allowed to
overwrite a registration of the same slot.

11.3 Decisions
==============

The models needed the decisions in the following table, which the RTL
follows.

+----------------------+--------------------------------------------------------------------------+
| Topic                | Decision                                                                 |
+======================+==========================================================================+
| Software limit       | Slots held by launches, held slots, and launches written but not yet     |
|                      | given a slot                                                             |
|                      | must not exceed the number of slots. With one more the model deadlocks,  |
|                      | so the rule of keeping them below 256 is sufficient                      |
+----------------------+--------------------------------------------------------------------------+
| Registration latency | At most 3 ``clk_fab`` cycles from the beat-1 handshake to the tracker    |
|                      | (section 2.3)                                                            |
+----------------------+--------------------------------------------------------------------------+
| Free pick            | The offered slot and generation come from a pick register computed from  |
|                      | the previous cycle's free bits. A slot freed by a retire read in cycle t |
|                      | can be offered from cycle t+2, and the slot just taken is not offered a  |
|                      | second time                                                              |
+----------------------+--------------------------------------------------------------------------+
| Allocation write     | A taken slot loads a one-entry write register with its parent link. The  |
|                      | macro write goes out in the first later cycle without a retire read      |
+----------------------+--------------------------------------------------------------------------+
| Retire queue         | A completion and a decrement can make two slots ready in one cycle. A    |
|                      | 4-entry queue of slot numbers feeds one retire read per cycle, and a     |
|                      | completion event is taken only while the queue entries plus a registered |
|                      | completion are two or fewer. The queue head waits while the allocation   |
|                      | write register holds the same slot                                       |
+----------------------+--------------------------------------------------------------------------+
| Decrement sources    | The parent link returned by a retire read has priority. The              |
|                      | failed-launch decrement is not accepted in a cycle in which a retire     |
|                      | read returns                                                             |
+----------------------+--------------------------------------------------------------------------+
| One slot, one cycle  | Registration, completion and decrement are combined into one next state  |
|                      | per slot, and the retire check uses the combined result                  |
+----------------------+--------------------------------------------------------------------------+

11.4 Limits of the models
=========================

The models use 3 slots and 2-bit generations instead of 256 slots and 4-bit
generations. Held slots and the release write are covered by the launch
protocol model only, with atomic clears and a 2-bit clear count that does not
wrap within a run. The tracker pipeline model clears without held slots, with
one reset per run. The models also assume that both resets together reset the
dispatcher and every running kernel.
