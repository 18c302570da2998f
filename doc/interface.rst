.. ----------------------------------------------------------------------------
.. interface.rst -- Skipjack-KLE ports, protocols and registers
.. ----------------------------------------------------------------------------

####################################
Skipjack-KLE Interface Specification
####################################

============
1. Overview
============

Skipjack-KLE takes launch packets on a 256-bit stream, reads kernel-object,
descriptor and grid-size lines through an AXI4 read port, sends dispatch state
to the workgroup dispatcher and takes completion events back from it.
Registers sit behind an AHB-Lite port. The packet stream, the AXI port and the
AHB port run on ``clk_fab``, and the dispatch and completion ports on
``clk_se``. The formats of packets, lines, dispatch state and completion
events are given in the Specification, section 3.

Every input is sampled and every output changes at the rising edge of its
port's clock. The only exception is the asynchronous fall of the valid and
ready outputs when a reset pin is asserted (section 9). A transfer on a
valid/ready port takes place at an edge where both are 1.

=========
2. Ports
=========

All ports sit on the south edge in the order of the following table, west to
east.

=================  ===  =====  =======  ============================================================
Port               Dir  Width  Clock    Meaning
=================  ===  =====  =======  ============================================================
``pkt_valid``      in   1      clk_fab  Packet beat valid
``pkt_ready``      out  1      clk_fab  Packet beat taken at an edge where both are 1
``pkt_data``       in   256    clk_fab  Packet beat (Specification, section 3.1)
``pkt_last``       in   1      clk_fab  0 on beat 0, 1 on beat 1
``axi_arvalid``    out  1      clk_fab  Read address valid
``axi_arready``    in   1      clk_fab  Read address taken
``axi_araddr``     out  48     clk_fab  Line address
``axi_arid``       out  6      clk_fab  Read tag
``axi_arlen``      out  8      clk_fab  Burst length, always 0
``axi_arsize``     out  3      clk_fab  Beat size, always 6
``axi_arburst``    out  2      clk_fab  Burst type, always 1
``axi_arcache``    out  4      clk_fab  Cache attributes from CONTROL
``axi_arprot``     out  3      clk_fab  Protection attributes from CONTROL
``axi_rvalid``     in   1      clk_fab  Read data valid
``axi_rready``     out  1      clk_fab  Read data taken, 1 whenever the fabric side is out of reset
``axi_rdata``      in   512    clk_fab  Read line
``axi_rid``        in   6      clk_fab  Tag of the read
``axi_rresp``      in   2      clk_fab  Response, any value other than 0 fails the launch
``axi_rlast``      in   1      clk_fab  Ignored
``disp_valid``     out  1      clk_se   Dispatch beat valid
``disp_ready``     in   1      clk_se   Dispatch beat taken
``disp_data``      out  256    clk_se   Half of the dispatch state (Specification, section 3.5)
``disp_last``      out  1      clk_se   0 on beat 0, 1 on beat 1
``cmpl_valid``     in   1      clk_se   Completion event valid
``cmpl_ready``     out  1      clk_se   Completion event taken
``cmpl_data``      in   32     clk_se   Completion event (Specification, section 3.6)
``ahb_hsel``       in   1      clk_fab  Slave select
``ahb_haddr``      in   32     clk_fab  Byte address, bits 11:2 decoded
``ahb_htrans``     in   2      clk_fab  Transfer type
``ahb_hwrite``     in   1      clk_fab  1 for a write
``ahb_hsize``      in   3      clk_fab  Ignored
``ahb_hburst``     in   3      clk_fab  Ignored
``ahb_hprot``      in   4      clk_fab  Ignored
``ahb_hmastlock``  in   1      clk_fab  Ignored
``ahb_hready``     in   1      clk_fab  Previous transfer on the bus has ended
``ahb_hwdata``     in   32     clk_fab  Write data
``ahb_hrdata``     out  32     clk_fab  Read data
``ahb_hreadyout``  out  1      clk_fab  Data phase ends
``ahb_hresp``      out  1      clk_fab  Always 0 (OKAY)
``clk_fab``        in   1      none     Fabric clock, 1.25 ns or 1.000 ns by grade
``clk_se``         in   1      none     Dispatch clock, 1.00 ns, asynchronous to ``clk_fab``
``rst_fab_n``      in   1      async    Fabric reset, active low, also the AXI and AHB interface reset
``rst_se_n``       in   1      async    Dispatch-side reset, active low
``scan_en``        in   1      none     Scan enable, also the test enable of every clock gate
``test_mode``      in   1      none     1 in scan test, makes both internal resets follow their pins
``scan_in``        in   16     chain    Chain inputs, bit k for chain k
``scan_out``       out  16     chain    Chain outputs, bit k for chain k, 0 in the RTL until the chains are stitched
=================  ===  =====  =======  ============================================================

==================
3. Packet stream
==================

3.1 Framing
===========

A packet is two beats. Beat 0 carries ``pkt_last`` = 0 and beat 1 carries
``pkt_last`` = 1. The source may leave any number of idle cycles before or
between the beats. ``pkt_ready`` is 0 in the following cases, and the source
then keeps its beat until it is taken.

* ``rst_fab_n`` or ``rst_se_n`` is low, or a launch clear of either reset is
  in progress (section 9). After ``rst_se_n`` falls, ``pkt_ready`` falls at
  the next ``clk_fab`` edge.
* The enable bit of CONTROL is 0.
* The ring has fewer than three free entries. The ingress then holds no
  packet that could wait for a ring entry, so a child registration always
  reaches the tracker within three ``clk_fab`` cycles of its beat 1.
* The ingress holds a packet that waits for a ring macro port (section 10),
  which lasts one cycle at most.

``pkt_ready`` is also 0 in the cycle after every beat 1, and one cycle more
when the write waits for a ring macro port. It follows the free entries one
cycle late, so beat 0 of a further packet can be taken while the ring holds
62 packets, and its beat 1 waits.

Good packets are written into the ring, and their launches are dispatched in
the order in which the packets were accepted.

3.2 Bad packets
===============

A bad packet is discarded, counted once in BAD_PACKETS and logged as kind 1,
and it never registers a child. The cases are given in the following table.

+------------------------------------+------------------------------+--------------------------------+
| Case                               | Beats discarded              | Next beat                      |
+====================================+==============================+================================+
| A beat with ``pkt_last`` = 1       | That beat alone              | Taken as beat 0                |
| arrives where beat 0 is expected   |                              |                                |
+------------------------------------+------------------------------+--------------------------------+
| Beat 0 has a packet type other     | Beat 0, and the next beat    | A next beat with ``pkt_last``  |
| than 0x02                          | when it has ``pkt_last`` = 1 | = 0 is taken as a new beat 0   |
+------------------------------------+------------------------------+--------------------------------+
| The beat after beat 0 has          | The earlier beat 0           | This beat is taken as a new    |
| ``pkt_last`` = 0                   |                              | beat 0                         |
+------------------------------------+------------------------------+--------------------------------+

A cut adds at most one count to those of the table, so a packet of a bad
type cut by ``rst_se_n`` after its beat 0 is counted twice, and the packets
after it are framed correctly.

3.3 Child registration
======================

A good packet with the has-parent flag registers its child with the tracker
when beat 1 is accepted. The rule by which the registration is accepted or
dropped is given in the Specification, section 2.3. A dropped registration is
counted in REG_DROPS and logged as kind 5, and the child is dispatched as a
root with bit 13 of its dispatch state at 0.

==================
4. AXI read port
==================

4.1 Read address
================

Every read is a single 64-byte beat. The read address channel carries the
values in the following table whenever ``axi_arvalid`` is 1.

=================  ===========================================================
Port               Value
=================  ===========================================================
``axi_araddr``     Line address, bits 5:0 always 0
``axi_arid``       Tag, from 0 to ``READ_TAGS`` - 1
``axi_arlen``      0 (one beat)
``axi_arsize``     6 (64 bytes)
``axi_arburst``    1 (INCR)
``axi_arcache``    CONTROL bits 7:4
``axi_arprot``     CONTROL bits 10:8
=================  ===========================================================

Once ``axi_arvalid`` is 1 it stays 1 with the same address and ID until
``axi_arready`` takes it. Only an asserted ``rst_fab_n`` drops it earlier. At
most ``READ_TAGS`` reads are outstanding, and no ID is issued again before the
R beat of its previous read has been accepted. ``READ_TAGS`` is 45 in release
3.0 (36 up to release 2.1), so the IDs run from 0 to 44 and the interconnect
must accept 45 outstanding reads of the block.

A launch makes three kinds of read. Read 1 fetches the kernel-object line at
the packet's kernel-object pointer. Read 2 fetches the descriptor line at the
address computed from it. Read 3 is made only for a flagged packet and fetches
the grid-size line at the grid-size pointer right after the launch's read 1.
The issue order of reads is given in section 10.

4.2 Read data
=============

``axi_rready`` is 1 whenever the fabric side is out of reset, including during
a launch clear. Reads may return in any order. ``axi_rlast`` is ignored. The
handling of an R beat depends on its ID, as given in the following table.

+----------------------------------------------+------------------------------------------------+
| R beat                                       | Outcome                                        |
+==============================================+================================================+
| ID of a busy tag, ``axi_rresp`` = 0          | The line is used as the read kind requires     |
|                                              | (Specification, sections 3.2 to 3.4), and the  |
|                                              | tag is freed                                   |
+----------------------------------------------+------------------------------------------------+
| ID of a busy tag, ``axi_rresp`` other than 0 | The data is not used, the launch fails with a  |
|                                              | read error, and the tag is freed. No read 2    |
|                                              | follows a failed read 1                        |
+----------------------------------------------+------------------------------------------------+
| ID of an orphan tag (section 9)              | Dropped without a count or log entry, and the  |
|                                              | tag is freed                                   |
+----------------------------------------------+------------------------------------------------+
| ID of a tag that is not busy                 | Dropped, counted in FAILED and logged as kind  |
|                                              | 6 with the ID as index                         |
+----------------------------------------------+------------------------------------------------+

The interconnect must not return a beat of a read issued before an assertion
of ``rst_fab_n``. The tag table is reset by it, and a new read may already
hold the same ID and would take the old data.

4.3 Chase latency
=================

With ``axi_arready`` high and a free tag, read 2 is loaded into the AR
register at the third ``clk_fab`` edge after the R handshake of its read 1.
When the AR register is busy or no tag is free, read 2 joins the read-2
queue at that third edge, and R beats are still accepted in every cycle. The
read 2 at the head of the queue is loaded at the first ``clk_fab`` edge at
which the AR register is empty or ``axi_arready`` takes its read, a tag is
free, and no launch clear is active, so at the fourth edge after the R
handshake at the earliest. The read 2s behind it follow one per such edge in
queue order, and no read 1 or read 3 is loaded while a read 2 waits. A tag
freed by an R beat is free from the second edge after its handshake.

4.4 Failed launches
===================

A launch fails for the reasons in the following table. A failed launch is not
dispatched. It is counted in FAILED and logged when it reaches the head of the
ring, so failures are reported in packet order. If its child registration was
accepted, its parent is decremented as if the child had retired.

+--------------------------------+----------------+----------------------+-------+--------------------+
| Cause                          | Detected       | Reads made           | Kind  | ERROR_ADDR         |
+================================+================+======================+=======+====================+
| Kernel-object pointer not      | At pickup      | None                 | 2     | Kernel-object      |
| 64-byte aligned                |                |                      |       | pointer            |
+--------------------------------+----------------+----------------------+-------+--------------------+
| Flagged packet with the        | At pickup      | None                 | 2     | Grid-size pointer  |
| grid-size pointer not 64-byte  |                |                      |       |                    |
| aligned                        |                |                      |       |                    |
+--------------------------------+----------------+----------------------+-------+--------------------+
| Descriptor address not 64-byte | After read 1   | Read 1, and read 3   | 2     | Descriptor address |
| aligned                        |                | when flagged         |       |                    |
+--------------------------------+----------------+----------------------+-------+--------------------+
| ``axi_rresp`` other than 0 on  | At the R beat  | Those issued before  | 3     | Address of the     |
| read 1, 2 or 3                 |                | the fault            |       | failing read       |
+--------------------------------+----------------+----------------------+-------+--------------------+

A launch with more than one fault is counted once and logged with the lowest
kind, and ERROR_ADDR then holds the address of a fault of that kind. Whether
read 2 is still issued after a failed read 3 is free. Whether read 3 is
still issued after a failed read 1 is free.

================
5. Dispatch port
================

Each dispatch is two beats on ``clk_se``. Beat 0 carries bits 255:0 of the
dispatch state with ``disp_last`` = 0, and beat 1 carries bits 511:256 with
``disp_last`` = 1. Dispatches follow the order of the good packets. Once
``disp_valid`` is 1 it stays 1 with the same ``disp_data`` and ``disp_last``
until ``disp_ready`` takes the beat. Only an asserted ``rst_se_n`` drops it
earlier, even between the two beats. The dispatcher discards a beat 0 that
is followed by another beat 0, so a dispatch cut by ``rst_se_n`` between
its beats is never started. A fabric reset never cuts a dispatch
(section 9). Beat 1 can follow beat 0, and the next dispatch can follow
beat 1, without an idle cycle.

==================
6. Completion port
==================

A completion event is one 32-bit transfer on ``cmpl_data`` (Specification,
section 3.6). ``cmpl_ready`` is 0 while ``rst_se_n`` is low, during a launch
clear of either reset and while the completion FIFO is full. The block takes
one event every 2 ``clk_se`` cycles sustained, in bursts of 128 events of
childless launches, of siblings under one parent and of siblings under 16 or
more parents. The outcome of an event is given in the following table.

+------------------------------------+--------------------------------+------------------+-------+
| Event                              | Outcome                        | Counted in       | Kind  |
+====================================+================================+==================+=======+
| Slot allocated, generation         | Slot marked completed, retired | COMPLETIONS      | None  |
| matches, not yet completed, status | at once when it has no live    |                  |       |
| 0                                  | children                       |                  |       |
+------------------------------------+--------------------------------+------------------+-------+
| As above with a status other than  | As above                       | COMPLETIONS and  | None  |
| 0                                  |                                | KERNEL_ERRORS    |       |
+------------------------------------+--------------------------------+------------------+-------+
| Slot held after a reset of one     | Dropped, and the slot is       | STALE            | 4     |
| domain, generation one below the   | released (Specification,       |                  |       |
| slot's, modulo 16. This row takes  | section 4.8.1). The status is  |                  |       |
| precedence over the next           | ignored                        |                  |       |
+------------------------------------+--------------------------------+------------------+-------+
| Slot not allocated, generation     | Dropped                        | STALE            | 4     |
| different, or slot already         |                                |                  |       |
| completed                          |                                |                  |       |
+------------------------------------+--------------------------------+------------------+-------+

==================
7. Software rules
==================

The block relies on the following rules, which the software and the
dispatcher must keep.

1. The launches in the block must stay below 256. They are the launches that
   hold a slot (waiting for dispatch, running, or completed and waiting for
   children, as counted in LIVE_SLOTS), the slots held after a reset of one
   domain (rule 6, as counted in HELD_SLOTS), and the launches whose packets
   have been written but not yet given a slot. A set of 256 waiting parents whose
   children still wait for a slot can never be freed by the block.
2. A kernel's completion event is sent only after the packet stream has
   accepted beat 1 of every packet that the kernel wrote. A registration that
   arrives after its parent's completion is dropped, and the child then runs
   as a root.
3. Every dispatched launch gets exactly one completion event, with the slot and
   generation of its dispatch state (bits 11:0). Further events for it are
   dropped as stale.
4. Kernel-object pointers, and grid-size pointers of flagged packets, are
   64-byte aligned, and so is the descriptor address.
5. The arcache and arprot fields of CONTROL are changed only while STATUS
   reports launch idle, so that the read address stays stable while
   ``axi_arvalid`` is 1.
6. After either reset alone, the slot of every launch that had not completed
   is held, and is not given to a new launch until the completion of the
   abandoned launch arrives (Specification, section 4.8.1). Launches whose
   dispatch or completion event the clear dropped never send that event, so
   their slots stay held until software releases them, and software counts
   them against rule 1 until then, reading their number in HELD_SLOTS. A
   release follows these steps.

   a. Once STATUS clear_active reads 0, software reads the clear count from
      RELEASE.
   b. It takes from the dispatcher the set of kernels that the dispatcher has
      started, together with the dispatch presented on the dispatch port at
      that time, if any. The dispatches that the formatter finishes after
      ``rst_fab_n`` (section 9) are in that set either way.
   c. Once the completion event of every kernel in the set has been taken at
      the completion port or will never be presented, and every packet that
      those kernels wrote has been accepted or will never be presented,
      software writes the count read in step a to RELEASE.

   A later clear changes the count, and the block then ignores the write.
   Software reads HELD_SLOTS afterwards, in a transfer whose address phase
   ends two or more ``clk_fab`` edges after the edge that ends the data phase
   of the write (section 8.9). A value of 0 shows that no slot is held, and
   any other value is the number of slots that still count against rule 1,
   held by the later clear or not yet released. The steps then start again
   from step a. These uses of HELD_SLOTS hold from release 1.1 of the block.
   Software for release 1.0, which has no such register, counts the held
   slots itself. A completion that arrived after an early release could
   match a new launch once its slot has been reused 15 times.
7. When both resets are low at any common instant, the dispatcher and every
   running kernel are reset as well, because an overlap may clear the
   generations (Specification, section 7.5). A completion from before the
   generations were cleared would match a new launch of generation 0. A
   reset of one domain that falls less than 4 ``clk_fab`` cycles after the
   other pin rises counts as overlapping it, and the dispatcher and every
   running kernel must then be reset as well. At power-up both resets are
   low together for at least 10 ns.
8. ``ahb_hready`` is high while ``rst_fab_n`` is low, as every AHB-Lite
   interconnect drives it during reset. The address-phase flip-flops have no
   reset, so that a transfer started in the first cycles after the reset is
   kept, and they take their first defined value in a reset cycle with
   ``ahb_hready`` high. A system that held ``ahb_hready`` low through the
   whole reset could see a transfer that no master started.

=============
8. Registers
=============

8.1 Access
==========

The registers are 32-bit words on the AHB-Lite port, at byte offsets decoded
from ``ahb_haddr[11:2]``. ``ahb_haddr[31:12]`` is ignored. A transfer starts
at a ``clk_fab`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
at 1 (NONSEQ or SEQ). Every transfer is treated as a word access, because
``ahb_hsize`` is not checked, and ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored. The port has no wait states outside reset
(section 8.7), and ``ahb_hresp`` is always 0 (OKAY).

A write takes effect at the edge that ends its data phase, and a read returns
the value held during its data phase. Unmapped offsets read as 0 and ignore
writes. Bits that no table lists read as 0 and ignore writes, and writes to
read-only registers are ignored.

8.2 Register map
================

The registers are listed in the following table. A register marked RC is
cleared by any write to it, whatever the write data.

+--------+---------------+----------+---------------+----------------------------------------------+
| Offset | Name          | Access   | Reset         | Content                                      |
+========+===============+==========+===============+==============================================+
| 0x00   | ID            | RO       | 0x534B0001    | Block identifier                             |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x04   | CONTROL       | RW       | 0x00000001    | Enable and read attributes (section 8.3)     |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x08   | STATUS        | RW1C, RO | See 8.4       | Reset seen, clear active, launch idle, slots |
|        |               |          |               | held (section 8.4)                           |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x0C   | LAUNCHES      | RC       | 0             | Good launches written to a slot              |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x10   | FAILED        | RC       | 0             | Failed launches, and R beats dropped for an  |
|        |               |          |               | unexpected ID                                |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x14   | BAD_PACKETS   | RC       | 0             | Bad packets discarded at the ingress         |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x18   | COMPLETIONS   | RC       | 0             | Completion events accepted by the tracker    |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x1C   | STALE         | RC       | 0             | Completion events dropped (stale, free slot, |
|        |               |          |               | duplicate)                                   |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x20   | REG_DROPS     | RC       | 0             | Child registrations dropped                  |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x24   | KERNEL_ERRORS | RC       | 0             | Accepted completion events with a status     |
|        |               |          |               | other than 0                                 |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x28   | ERROR_LOG     | RC       | 0             | Most recent error (section 8.6)              |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x2C   | LIVE_SLOTS    | RO       | 0             | Allocated slots, 0 to 256, in bits 8:0       |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x30   | READ_TAGS     | RO       | ``READ_TAGS`` | Number of read tags of the build, 45 from    |
|        |               |          |               | release 3.0                                  |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x34   | ERROR_ADDR    | RC       | 0             | Bits 31:0 of the address of the most recent  |
|        |               |          |               | failed launch of kind 2 or 3                 |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x38   | RELEASE       | RW       | See 8.8       | Clear count, release of held slots           |
|        |               |          |               | (section 8.8)                                |
+--------+---------------+----------+---------------+----------------------------------------------+
| 0x3C   | HELD_SLOTS    | RO       | See 8.9       | Held slots, 0 to 256, in bits 8:0            |
|        |               |          |               | (section 8.9)                                |
+--------+---------------+----------+---------------+----------------------------------------------+

8.3 CONTROL
===========

The fields of CONTROL are given in the following table.

=======  ============  ======  =======  ==================================================================
Bits     Field         Access  Reset    Meaning
=======  ============  ======  =======  ==================================================================
0        enable        RW      1        1 accepts packets, 0 holds ``pkt_ready`` at 0 and keeps a started packet waiting
1        serial_build  RW      0        1 builds one launch at a time in the materializer, 0 lets two share the build
7:4      arcache       RW      0        Driven on ``axi_arcache``
10:8     arprot        RW      0        Driven on ``axi_arprot``
=======  ============  ======  =======  ==================================================================

Bits 3:2 and 31:11 read 0. The serial_build bit is a defeature added in
release 3.1, so that software can fall back to the build of one launch at a
time should a fault be found in the shared build (Specification, section
4.6.1). A write to CONTROL acts on launch starts from the cycle after its
data phase, and a launch that has already started is completed as it began.
``pkt_ready`` is registered from the enable bit, so it follows a write of
the bit from the second cycle after the write's data phase (section 10).
Either value may be written at any time, also under traffic. A fabric reset
returns the bit to 0. Release 3.0 reads bit 1 as 0 and ignores a write to it.

8.4 STATUS
==========

The fields of STATUS are given in the following table.

=======  ================  ======  ======================  ==================================================================
Bits     Field             Access  Reset                   Meaning
=======  ================  ======  ======================  ==================================================================
0        se_reset_seen     RW1C    0 after ``rst_fab_n``   Set when a dispatch-side reset clears the launch state, cleared by writing 1
                                   alone, 1 after both
                                   resets together
1        clear_active      RO      live                    1 while the fabric launch state is being cleared by either reset
2        launch_idle       RO      live                    1 when the ring is empty and no read is outstanding, orphan reads included
3        slots_held        RO      live                    1 while any slot is held after a reset of one domain (rule 6)
=======  ================  ======  ======================  ==================================================================

The bits marked live, bit 3, LIVE_SLOTS and HELD_SLOTS return the state
sampled at the edge that ends the address phase, one cycle before the data
phase. Right after
``rst_fab_n`` bit 1 reads 1 until the clear handshake ends, and bit 2 reads 1.

8.5 Counters
============

The seven counters (LAUNCHES to KERNEL_ERRORS) are 32 bits wide and wrap to 0
after 0xFFFFFFFF. Any write to a counter clears it. An event in the last cycle
of the clearing write's data phase is counted after the clear, so the counter
then reads 1. FAILED can count two events in one cycle (a failed
launch and an R beat with an unexpected ID), and every other counter at most
one. LIVE_SLOTS is not a counter of events and cannot be cleared.

A completion event is counted in COMPLETIONS or STALE at most 7 ``clk_fab``
edges after its handshake when no earlier event waits in the completion FIFO
and the tracker holds at most two retires that wait. Each earlier event in
the FIFO adds at most one edge, and the tracker takes no event while three
retires wait, so under rule 1 an event is counted at most 276 ``clk_fab``
edges after its handshake. The slot that it retires leaves LIVE_SLOTS at
most 2 edges after the edge that counts the event, and each level of a
cascade adds at most 7 edges. A stale event that frees a held slot lowers
HELD_SLOTS at the edge at which STALE counts it. An event that a launch
clear drops is not counted.

8.6 Error log
=============

ERROR_LOG holds the most recent error, and every new error overwrites it. Its
fields are given in the following table.

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
31       valid       1 once an error has been logged since the last clear
18:16    kind        Error kind, from the table below
11:8     generation  Generation of the event, 0 where the kind has none
7:0      index       Slot, ring index or read ID, as the kind gives
=======  ==========  ============================================================

The error kinds are given in the following table. When several errors occur
in one cycle the lowest kind is logged, and all of them are counted.

+------+----------------------+----------------------------+------------------------+-------------+
| Kind | Error                | Index (bits 7:0)           | Generation (bits 11:8) | Counted in  |
+======+======================+============================+========================+=============+
| 1    | Bad packet           | Ring tail index            | 0                      | BAD_PACKETS |
+------+----------------------+----------------------------+------------------------+-------------+
| 2    | Bad pointer          | Ring index of the launch   | 0                      | FAILED      |
+------+----------------------+----------------------------+------------------------+-------------+
| 3    | Read error           | Ring index of the launch   | 0                      | FAILED      |
+------+----------------------+----------------------------+------------------------+-------------+
| 4    | Stale completion     | Slot of the event          | Generation of the      | STALE       |
|      |                      |                            | event                  |             |
+------+----------------------+----------------------------+------------------------+-------------+
| 5    | Registration dropped | Parent slot of the packet  | Parent generation of   | REG_DROPS   |
|      |                      |                            | the packet             |             |
+------+----------------------+----------------------------+------------------------+-------------+
| 6    | Unexpected read ID   | ``axi_rid``                | 0                      | FAILED      |
+------+----------------------+----------------------------+------------------------+-------------+

ERROR_ADDR is loaded together with ERROR_LOG whenever the logged kind is 2 or
3. A write to ERROR_LOG or ERROR_ADDR clears it, and an error in the last cycle
of the clearing write's data phase is logged after the clear.

8.7 AHB port in and after reset
===============================

The address phase of every transfer is captured in flip-flops without reset,
so a transfer can start in any cycle. While the internal fabric reset is
asserted, ``ahb_hreadyout`` is 0 in a data phase. A transfer whose address
phase falls in the first cycles after ``rst_fab_n`` rises is therefore held
until the internal reset is released, at most three ``clk_fab`` edges after
the pin rises, and it is then completed normally. It is never lost and never
completed against registers in reset. ``ahb_hreadyout`` is 1 outside a data
phase. The capture relies on ``ahb_hready`` being 1 while ``rst_fab_n`` is
low, as the AHB interconnect drives it in reset.

The registers take the reset one ``clk_fab`` edge after the pin, while
``ahb_hreadyout`` falls with the pin. A write whose data phase is open when
``rst_fab_n`` falls therefore also takes effect at the first edge after the
pin, and it is held on the port and completed again after the reset. Only a
RELEASE write keeps an effect from that first edge, because the registers
are reset at the next one.

``rst_se_n`` has no effect on the AHB port or on the register contents. It
sets the se_reset_seen bit of STATUS.

8.8 RELEASE
===========

RELEASE holds the clear count of the tracker and takes the release of held
slots (Specification, section 4.8.1). Its fields are given in the following
table.

=======  ===========  ======  ==========  ==================================================================
Bits     Field        Access  Reset       Meaning
=======  ===========  ======  ==========  ==================================================================
7:0      clear_count  RW      live        Reads the clear count. A write that meets the release rule below releases every held slot, and any other write is ignored
=======  ===========  ======  ==========  ==================================================================

The count is kept through ``rst_fab_n`` alone, since it lives in the tracker
and not in the registers, and it is read like the live bits of STATUS. It
advances by one at every clear of the launch state.

A write to RELEASE acts only when all of the following hold:

* its data is the present clear count,
* no clear is active in its data phase or in the cycle after it, which
  holds when STATUS reads whose address phases end at the edge that ends
  the write's data phase and at the next edge would both return
  clear_active 0,
* a read of RELEASE has opened the release window, and fewer than 256
  clears have begun since it did.

A read of RELEASE opens the release window when none is open, at the edge
that ends its address phase. Every write to RELEASE closes the window,
whether it acts or not. A read while the window is open leaves the window and
its count of clears unchanged, so reads between steps a and c of rule 6
(section 7), by any agent, never make an old count valid again. A write by
another agent between steps a and c closes the window of step a, and a later
read then opens a new one, so the write of step c is protected only when the
software that releases is the one agent that writes RELEASE. A write and a
read whose phases end at the same edge close the window for the write and
open a new one for the read.

The tracker counts the clears begun since the window opened, up to 256. A
clear that begins at the edge that opens the window counts as a later clear,
and the read returns the count from before it. When the read's data phase is
held, the value returned is sampled at the last edge before the phase ends,
and a clear that begins between the two edges counts in the window too. A
count read before a later clear therefore never matches, also when 256 or
more later clears bring the 8-bit count back to the value read.

Both resets together, power-up included, set the clear count to 0 and leave
the window open with its count of clears at 256. They do so while
``gen_clear`` lasts, at most until the fifth ``clk_fab`` edge after
``rst_fab_n`` rises, or the sixth when its synchronizer resolves late. A read
after both resets then finds the window open and changes nothing, so the first
write after them is ignored, whatever its data, and only closes the window. A
write whose data phase ends while ``gen_clear`` lasts, the repeat of a write
held on the port across ``rst_fab_n`` included, is ignored and leaves the
window open, so the next write is ignored too. While the software that
releases is the one agent that writes RELEASE, a count read before both
resets therefore never acts after them, whatever reads of RELEASE come
between. A release after both resets, the first after power-up
included, thus needs the steps of rule 6 twice: the write of step c is ignored,
HELD_SLOTS keeps its value, and the steps started again from step a release the
slots. The same holds when a window that a read opened and no write closed has
counted 256 clears before step a.

8.9 HELD_SLOTS
==============

HELD_SLOTS gives the number of slots that are held after a reset of one domain
(Specification, section 4.8.1). It is read like LIVE_SLOTS, and its fields are
given in the following table.

=======  ===========  ======  ==========  ==================================================================
Bits     Field        Access  Reset       Meaning
=======  ===========  ======  ==========  ==================================================================
8:0      held_slots   RO      live        Number of held slots, 0 to 256
=======  ===========  ======  ==========  ==================================================================

The count follows the held bits exactly. It rises at the first edge of a clear
of one domain by the number of launches that were allocated and whose
completion the tracker had not applied by then, falls by one when the completion
of an abandoned launch frees its slot, and falls to 0 when a release write
acts. Both resets together clear it. Like the clear count, it lives in the
tracker and is kept through ``rst_fab_n`` alone. After ``rst_fab_n`` the first
edge of the clear comes while the internal reset is still asserted, so the
first read returns every held slot, those that the reset held included. After
``rst_se_n`` alone the count rises at the first edge of the clear that the
reset starts on the fabric side (Specification, section 7.4), and a read
before that edge returns the count from before the reset.

A release write clears the held bits at the edge after the one that ends its
data phase. A read whose address phase ends at the edge that ends the write's
data phase, or at the next edge, therefore still returns the old count, and
reads from the second edge on return 0. STATUS bit 3 follows the held bits
one cycle later than HELD_SLOTS, and otherwise reads 1 exactly when
HELD_SLOTS is not 0.

HELD_SLOTS is present from release 1.1 of the block. In release 1.0 the offset
is unmapped and reads 0.

==========================
9. Resets at the ports
==========================

The behaviour of every port under each reset alone is given in the following
table. When both resets are asserted together both columns apply, and the
slot generations and held bits are also cleared. The minimum reset lengths and the recovery
times are given in the Specification, section 7.5.

+--------------------+--------------------------------------+--------------------------------------+
| Port               | ``rst_fab_n`` alone                  | ``rst_se_n`` alone                   |
+====================+======================================+======================================+
| ``pkt_ready``      | Falls with the pin. Rises when the   | Falls at the first ``clk_fab`` edge  |
|                    | clear has ended                      | after the pin and rises when the     |
|                    |                                      | clear ends                           |
+--------------------+--------------------------------------+--------------------------------------+
| Packet in progress | A beat 0 taken before the reset is   | The same as for ``rst_fab_n``. A     |
|                    | discarded. A beat 1 offered after it | beat taken at the first ``clk_fab``  |
|                    | is discarded as a stray beat and     | edge after the pin is discarded      |
|                    | counted once                         | without a count                      |
+--------------------+--------------------------------------+--------------------------------------+
| ``axi_arvalid``    | Falls with the pin. The pending read | A pending read stays valid until     |
|                    | is withdrawn                         | ``axi_arready`` takes it. No new     |
|                    |                                      | read starts until the clear ends     |
+--------------------+--------------------------------------+--------------------------------------+
| ``axi_rready``     | Falls with the pin. Rises when the   | Stays 1                              |
|                    | internal reset ends                  |                                      |
+--------------------+--------------------------------------+--------------------------------------+
| Outstanding reads  | Forgotten with the tag table         | Their tags become orphans, and their |
|                    |                                      | beats are taken and dropped          |
+--------------------+--------------------------------------+--------------------------------------+
| ``disp_valid``     | A dispatch in the formatter stays    | Falls with the pin, also between     |
|                    | presented until both beats are       | beats. The dispatch in the formatter |
|                    | taken. The formatter keeps loading   | is dropped                           |
|                    | dispatches until the request reaches |                                      |
|                    | ``clk_se``, within 8 ``clk_se``      |                                      |
|                    | edges of the pin falling, so up to   |                                      |
|                    | four more, and finishes each. Their  |                                      |
|                    | completions are stale and release    |                                      |
|                    | their held slots (rule 6). Other     |                                      |
|                    | dispatches are dropped, and no new   |                                      |
|                    | dispatch starts until the clear ends |                                      |
+--------------------+--------------------------------------+--------------------------------------+
| ``cmpl_ready``     | Falls during the clear. Events       | Falls with the pin and stays 0 until |
|                    | accepted before it and not yet       | the clear ends. Events accepted      |
|                    | applied are dropped                  | before it and not yet applied are    |
|                    |                                      | dropped                              |
+--------------------+--------------------------------------+--------------------------------------+
| AHB port           | Data phases wait while the internal  | No effect. STATUS se_reset_seen is   |
|                    | reset is asserted (section 8.7).     | set                                  |
|                    | Registers reset                      |                                      |
+--------------------+--------------------------------------+--------------------------------------+

A launch that was in flight at either reset is abandoned and never
dispatched, and completion events of launches dispatched before the reset are
dropped as stale. The slot of each launch that had not completed stays held
until its stale completion arrives or software releases it through RELEASE
(rule 6). After both resets together no slot is held.

============================
10. Collisions and ordering
============================

The outcome wherever requests can meet on one resource in one cycle is given
in the following table. Where the table gives priorities, a request that
loses waits for a later cycle and is never dropped.

+----------------------+--------------------------------+------------------------------------------+
| Resource             | Requests that can meet         | Outcome                                  |
+======================+================================+==========================================+
| Ring macro A         | Materializer read, ingress     | Served in that order, one per cycle. The |
|                      | write, resolver pickup read    | materializer never reads in two cycles   |
|                      |                                | running, so an ingress write waits one   |
|                      |                                | cycle at most                            |
+----------------------+--------------------------------+------------------------------------------+
| Ring macro B         | Materializer read, ingress     | Materializer first                       |
|                      | write                          |                                          |
+----------------------+--------------------------------+------------------------------------------+
| Staging macros, low  | R-path write, materializer     | R-path write first, so the R path never  |
| and high             | read                           | stalls                                   |
+----------------------+--------------------------------+------------------------------------------+
| Slot macros          | Materializer write, dispatch   | Materializer write first                 |
|                      | reader read                    |                                          |
+----------------------+--------------------------------+------------------------------------------+
| Tracker macro        | Retire read, allocation write  | Retire read first                        |
+----------------------+--------------------------------+------------------------------------------+
| Tags and the AR      | Read 2 from the queue or its   | Read 2 first. The read 3 of a flagged    |
| register             | bypass, read 1 of the launch   | launch follows its read 1 with only      |
|                      | being picked up, read 3 of     | read-2 requests between them, ahead of   |
|                      | that launch                    | the next launch's read 1. The lowest     |
|                      |                                | free tag is picked, and a tag freed by   |
|                      |                                | an R beat can be picked two edges after  |
|                      |                                | the R handshake                          |
+----------------------+--------------------------------+------------------------------------------+
| Read-2 queue         | Stage 2 result, queue head     | Requests leave in the order in which     |
|                      |                                | they entered, and the bypass is used     |
|                      |                                | only when the queue is empty. The queue  |
|                      |                                | never overflows (Specification, section  |
|                      |                                | 4.4)                                     |
+----------------------+--------------------------------+------------------------------------------+
| Tracker state of one | Registration, completion,      | Applied as if the registration came      |
| slot                 | decrement from a retiring or   | first, then the completion, then the     |
|                      | failed child                   | decrement. Each event is applied exactly |
|                      |                                | once                                     |
+----------------------+--------------------------------+------------------------------------------+
| Tracker state of one | Allocation of the slot, with a | Order free. The event names a launch     |
| slot                 | completion or registration     | that has not been dispatched yet, which  |
|                      | that names it                  | only a stale or corrupt event can do. It |
|                      |                                | is either dropped or applied             |
+----------------------+--------------------------------+------------------------------------------+
| Free slots           | Retire, allocation             | The lowest free slot seen by the free    |
|                      |                                | pick is offered. Which slot a launch     |
|                      |                                | gets when a retire and an allocation     |
|                      |                                | meet is free                             |
+----------------------+--------------------------------+------------------------------------------+
| Staging index pool   | Pickup, materializer free      | Pickup takes the lowest free index. An   |
|                      |                                | index freed in a cycle can be taken from |
|                      |                                | the next cycle                           |
+----------------------+--------------------------------+------------------------------------------+
| Counter              | Clearing write, event          | The event is counted after the clear,    |
|                      |                                | and the counter reads 1                  |
+----------------------+--------------------------------+------------------------------------------+
| STATUS se_reset_seen | Write of 1, setting event      | The bit is set                           |
+----------------------+--------------------------------+------------------------------------------+
| RELEASE              | Write of the clear count, a    | The write is ignored during the clear    |
|                      | clear                          | and when the clear begins at the edge    |
|                      |                                | that ends its data phase, and the count  |
|                      |                                | has changed after it                     |
+----------------------+--------------------------------+------------------------------------------+
| Held slot            | Releasing completion, release  | The slot is released once                |
|                      | write in the same cycle        |                                          |
+----------------------+--------------------------------+------------------------------------------+
| ERROR_LOG,           | Clearing write, new error      | The error is logged after the clear      |
| ERROR_ADDR           |                                |                                          |
+----------------------+--------------------------------+------------------------------------------+
| ERROR_LOG            | Several errors in one cycle    | The lowest kind is logged, and all are   |
|                      |                                | counted                                  |
+----------------------+--------------------------------+------------------------------------------+
| CONTROL              | Write, packet beat in the same | Both beats are taken under the old       |
|                      | or the next cycle              | value, and ``pkt_ready`` follows the new |
|                      |                                | value from the second cycle after the    |
|                      |                                | write's data phase                       |
+----------------------+--------------------------------+------------------------------------------+

========================
11. Integration notes
========================

The chip places eight copies of the block, every one in orientation N with
its pins on the south edge. A copy mirrored about its vertical axis would keep
its supply straps on the feed lines but put every M3 and M5 pin half a track
off the tracks of the other copies. The outline, the grids, the feed points,
the clocks, the power figures and the hand-off views are given in the
Integration Notes.
