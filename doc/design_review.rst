.. ----------------------------------------------------------------------------
.. design_review.rst -- Skipjack-KLE architecture review result
.. ----------------------------------------------------------------------------

###########################
Skipjack-KLE Design Review
###########################

================
1. Review result
================

The Skipjack-KLE Architecture Plan was reviewed before design work, by
reading only. Each finding is a case that was worked through the plan step by
step and shown to fail. No simulation or tool run was part of the review.
Findings R1 to R12 come from the first review of the plan, and cases S1 to S6
from a second review of the corrected plan. The scan and mode-change parts of
the plan (bypassed reset synchronizers, test enable of the clock gates, one
clock per chain, the shift budgets) were examined and showed no fault.

The findings are given in the following table with their severity, their fix
and the bench run, flow run or protocol model that covers them. The bench
results are those of the thirteen runs under Verilator and the four-state
simulator, seeds 1 to 10, on the RTL of the commit that this table was last
changed in.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| R1   | Staging space was reserved read by read and  | High     | One staging index per launch, taken at   | backpressure (oldest read  | Passed in the      |
|      | released in packet order. With 33 launches   |          | pickup. Read 1 fills the low macro and   | 1 returned last, 300       | bench              |
|      | in flight and the oldest read 1 returning    |          | read 2 the high macro at that index. A   | cycles late, under full    | (backpressure)     |
|      | 300 cycles late, younger launches hold 63 of |          | flagged launch takes a second index.     | load)                      |                    |
|      | the 64 lines, the oldest read 2 finds none,  |          |                                          |                            |                    |
|      | and the in-order materializer never          |          |                                          |                            |                    |
|      | proceeds.                                    |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R2   | The chase stage had no place to wait. With   | High     | Read-2 queue, bypassed when empty, ahead | backpressure               | Passed in the      |
|      | ``axi_arready`` low for 6 cycles during a    |          | of reads 1 and 3 for tags and the AR     | (``axi_arready`` low       | bench              |
|      | burst of R beats, or with no free tag, a     |          | register. It holds ``READ_TAGS`` entries | during R bursts), tag_fill | (backpressure,     |
|      | read-2 address is lost or overwrites a       |          | (Specification, section 4.4).            | (all tags busy)            | tag_fill)          |
|      | pending read address.                        |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R3   | The single-port tracker macro needed 6       | High     | The plan's fix (whole entry written at   | nested, completion,        | Passed in the      |
|      | accesses per child launch and 3 per sibling  |          | allocation, cache of eight counts) is    | tracker pipeline model     | bench (completion  |
|      | completion, which limits a stream of         |          | replaced by the fix of S1.               |                            | 1.291 clk_se       |
|      | children to one launch per 6 cycles and a    |          |                                          |                            | cycles, child      |
|      | sibling burst to one event per 3 cycles.     |          |                                          |                            | stream 3.76        |
|      |                                              |          |                                          |                            | cycles) and the    |
|      |                                              |          |                                          |                            | tracker pipeline   |
|      |                                              |          |                                          |                            | model              |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R4   | A child's registration can reach the tracker | High     | Ordering rule for completions after      | reset_fab (stale           | Passed in the      |
|      | after its parent's completion when the ring  |          | child packets (Interface Specification,  | completion), errors        | bench and the      |
|      | is full. After ``rst_fab_n`` alone, a        |          | section 7). A 4-bit slot generation in   | (registration to a free    | launch protocol    |
|      | running kernel's completion can name a slot  |          | the dispatch state, the completion event | slot), nested (assertion   | model              |
|      | that was freed and reused. Either case       |          | and the parent field. Mismatches and     | of the ordering rule),     |                    |
|      | retires the wrong launch or leaves a count   |          | references to free slots are dropped,    | launch protocol model      |                    |
|      | that never reaches 0.                        |          | counted and logged. Registration at beat |                            |                    |
|      |                                              |          | 1.                                       |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R5   | A reset of one domain cuts two-beat          | High     | The ingress discards a beat with         | reset_fab, reset_se,       | Passed in the      |
|      | transfers. After ``rst_se_n`` alone the      |          | ``pkt_last`` set where it expects beat   | reset_both (each reset in  | bench              |
|      | ingress takes beat 1 of a cut packet as beat |          | 0. The formatter's hold register         | each beat of each port)    |                    |
|      | 0, and after ``rst_fab_n`` alone the         |          | survives a fabric clear, so a started    |                            |                    |
|      | formatter drops ``disp_valid`` between the   |          | dispatch is finished. The plan's         |                            |                    |
|      | two beats.                                   |          | acknowledge between dispatches is        |                            |                    |
|      |                                              |          | replaced by the fix of S4.               |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R6   | Ports complete transfers at the reset edges  | High     | Valid and ready outputs are gated by the | reset_fab, reset_se,       | Passed in the      |
|      | that the logic never sees. An AHB write in   |          | asynchronously asserted reset. The AHB   | registers (AHB write and   | bench              |
|      | the first cycle after ``rst_fab_n`` is       |          | address phase is held in flip-flops      | read in the first cycle    |                    |
|      | answered OKAY and lost, and ``pkt_ready``    |          | without reset, and ``ahb_hreadyout`` is  | after reset, packet beat   |                    |
|      | and ``axi_arvalid`` stay high for up to a    |          | low until the internal reset ends.       | offered as the reset       |                    |
|      | cycle after the pin falls.                   |          |                                          | falls)                     |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R7   | The chase figure was counted to the AR       | Medium   | The figure is counted from the R         | chase                      | Passed in the      |
|      | handshake, which a 3-stage path reaches only |          | handshake edge to the edge that loads    |                            | bench (chase 3)    |
|      | at the fourth edge, so a design with a       |          | read 2 into the AR register. The goal    |                            |                    |
|      | 3-cycle chase failed the goal of 3.          |          | stays at 3.                              |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R8   | A tag is held 67 cycles (pick, handshake,    | Medium   | Budget of 134 tag-cycles per launch.     | workload                   | Passed in the      |
|      | 64-cycle round trip, two cycles to free),    |          | ``READ_TAGS`` is set within 36 to 48     | (launch_rate_ratio),       | bench (3.797       |
|      | not 65. A launch holds 134 tag-cycles, so 33 |          | after the trial synthesis                | tag_fill (read_tags),      | cycles at 36 tags, |
|      | tags give 4.06 cycles against a goal of 4.   |          | (Specification, section 5.2).            | trial synthesis            | read_tags 36)      |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R9   | A 12 µm channel between a pair of 64x256     | Medium   | Ring and staging channels are 24 µm      | placement run (utilization | Placed at 51.7%    |
|      | macros must hold about 1,040 pin registers   |          | wide, without soft blockage.             | and congestion in the      | and routed with no |
|      | and the hold buffers of 528 inputs, which    |          |                                          | channels), floorplan check | router violation,  |
|      | fill 95% of it.                              |          |                                          |                            | 57.6% final, in    |
|      |                                              |          |                                          |                            | the release run    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R10  | The IR drop was judged against 3% of the     | Medium   | The power corner of the locked limits is | full sign-off run (static  | Fixed. VDD 1.92%   |
|      | typical supply (0.70 V), while the target is |          | SS.                                      | IR drop)                   | and VSS 2.13% at   |
|      | set at SS (0.63 V), where 3% is 18.9 mV. A   |          |                                          |                            | the tracker macro  |
|      | drop of 19.3 mV passes the first reading and |          |                                          |                            | in the release     |
|      | fails the second.                            |          |                                          |                            | run, against 3% at |
|      |                                              |          |                                          |                            | SS                 |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R11  | Widths restricted to odd multiples of 15 µm  | Medium   | The outline is taken directly from 50%   | floorplan check            | Floorplan check    |
|      | give outlines 28% apart, so for cell areas   |          | at 1.2 to 1. The M7 strap offset a = (W  | (utilization), strap share | passed, 49.9% for  |
|      | from about 9,300 to 14,400 µm² no outline    |          | mod 30) / 2 keeps mirrored copies on the | script                     | the frozen area    |
|      | lies within a point of 50% utilization.      |          | feed points.                             |                            | and 51.7% for the  |
|      |                                              |          |                                          |                            | held-slot netlist. |
|      |                                              |          |                                          |                            | Strap shares 20.4% |
|      |                                              |          |                                          |                            | (M6) and 4.6%      |
|      |                                              |          |                                          |                            | (M7). Mirrored     |
|      |                                              |          |                                          |                            | copies keep their  |
|      |                                              |          |                                          |                            | supplies but not   |
|      |                                              |          |                                          |                            | their pin tracks   |
|      |                                              |          |                                          |                            | (Integration       |
|      |                                              |          |                                          |                            | Notes, section 3)  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| R12  | The locked ceiling of 100,000 cells lets a   | Medium   | None. The ceiling is twice the planned   | trial synthesis (cell      | Accepted without   |
|      | netlist of up to 150,000 cells, three times  |          | size on purpose, because synthesis       | count)                     | change. The        |
|      | the planned size, pass the size check.       |          | settings alone move the count by half.   |                            | planned size was   |
|      |                                              |          | The planned size is held by setting      |                            | corrected to the   |
|      |                                              |          | ``READ_TAGS`` at the value nearest       |                            | synthesized 64,781 |
|      |                                              |          | 50,000 cells, and the count is reported. |                            | cells at 36 tags   |
|      |                                              |          |                                          |                            | (Specification,    |
|      |                                              |          |                                          |                            | section 5.2)       |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| S1   | Sixteen live parents whose children launch   | High     | Child counts of all 256 slots in         | completion and nested,     | Passed in the      |
|      | in rotation make the cache of eight counts   |          | flip-flops. The macro keeps only the     | both with children under   | bench (completion, |
|      | miss on every child. Each child then needs   |          | parent links (Specification, section     | 16 parents, tracker        | nested, 16         |
|      | six macro accesses, so launches slow to one  |          | 4.8).                                    | pipeline model             | parents) and the   |
|      | per 6 cycles or more and a completion burst  |          |                                          |                            | tracker pipeline   |
|      | needs 3.75 ns per event.                     |          |                                          |                            | model              |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| S2   | After a fabric reset alone, a kernel that    | High     | Every allocated slot's generation        | reset_fab, launch protocol | Passed in the      |
|      | was running completes with the slot and      |          | advances by one, once, on a clear by     | model (seen to fail        | bench (reset_fab)  |
|      | generation of a new launch in the same slot  |          | either reset alone. The generation       | without the fix)           | and the launch     |
|      | and retires it.                              |          | repeats after 16 uses of a slot, which   |                            | protocol model     |
|      |                                              |          | rule 6 of the Interface Specification,   |                            |                    |
|      |                                              |          | section 7, covers.                       |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| S3   | A fabric reset between the two beats of a    | High     | The dispatch FIFO holds whole 512-bit    | reset_fab                  | Passed in the      |
|      | dispatch either hangs the dispatch port or   |          | dispatches. Its write pointer and        |                            | bench (reset_fab)  |
|      | sends stale data.                            |          | contents are cleared only after the      |                            |                    |
|      |                                              |          | ``clk_se`` side has stopped reading and  |                            |                    |
|      |                                              |          | acknowledged.                            |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| S4   | A fabric reset while the dispatcher is full  | High     | The formatter keeps the presented        | reset_fab                  | Passed in the      |
|      | deadlocks, because the acknowledge waits for |          | dispatch in its hold register, which the |                            | bench (reset_fab)  |
|      | ``disp_ready`` and the dispatcher waits for  |          | handshake does not clear, and the        |                            |                    |
|      | packets that the block no longer takes.      |          | acknowledge does not wait for            |                            |                    |
|      |                                              |          | ``disp_ready``.                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| S5   | A dispatch-side reset withdraws a pending    | High     | The AR register and the tag table are    | reset_se                   | Passed in the      |
|      | AXI read address and loses its tag.          |          | reset only by ``rst_fab_n``. Busy tags   |                            | bench (reset_se)   |
|      |                                              |          | become orphans, and their beats are      |                            |                    |
|      |                                              |          | accepted and dropped.                    |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| S6   | A child whose registration was dropped still | High     | A parent-valid bit per ring entry,       | nested, launch protocol    | Passed in the      |
|      | decrements the parent slot that its packet   |          | cleared when the registration is         | model                      | bench (nested) and |
|      | names.                                       |          | dropped, so the child launches as a      |                            | the launch         |
|      |                                              |          | root.                                    |                            | protocol model     |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

==================
2. Later changes
==================

Every later change to the architecture gets the same review. The faults that
the design work itself found (L1 to L5), and the cases of a review of the
changed architecture by a reader who had no part in it (C1 to C6, worked on
the specification and the interface specification alone), are given in the
following table. That review found no fault in the child counts in
flip-flops, the registration at beat 1 with the ring rules, the retire queue,
the dispatch FIFO of whole entries, the formatter hold register or the orphan
tags.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| L1   | A child packet accepted while the ring was   | High     | ``pkt_ready`` needs three free ring      | nested, backpressure,      | Fixed. Passed      |
|      | full, or whose ring write lost to pickup     |          | entries, and the ingress write goes      | reset_both with seeds 1 to |                    |
|      | reads, sent its registration late. The       |          | ahead of pickup on ring macro A, so the  | 10, tracker pipeline model |                    |
|      | parent's completion, sent after the child's  |          | registration reaches the tracker within  |                            |                    |
|      | beat 1 as the ordering rule allows, reached  |          | three cycles of beat 1 (Specification,   |                            |                    |
|      | the tracker first and retired the parent     |          | section 4.1).                            |                            |                    |
|      | while the child was live. Found by the       |          |                                          |                            |                    |
|      | tracker pipeline model and the nested and    |          |                                          |                            |                    |
|      | backpressure runs.                           |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| L2   | Synthesis built the test-mode bypass of the  | Medium   | The bypass is an instantiated kit AND-OR | full sign-off run          | Fixed. Crossings   |
|      | reset synchronizers with a redundant term,   |          | cell.                                    | (crossings)                | passed in the full |
|      | through which the reset pins reached 383     |          |                                          |                            | sign-off run       |
|      | registers around the synchronizers in        |          |                                          |                            |                    |
|      | functional mode. Found by the crossing check |          |                                          |                            |                    |
|      | on the synthesized netlist.                  |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| L3   | The plan placed the macro pins on a short    | Medium   | The tiers and channels were designed     | placement run, floorplan   | Designed in.       |
|      | edge. The kit's macro views put every signal |          | around the west edge, with the left      | check                      | Passed             |
|      | pin on the west long edge, so the planned    |          | macro of each pair mirrored              |                            |                    |
|      | pairs would not face their channels.         |          | (Specification, section 9.2).            |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| L4   | The AHB address-phase flip-flops have no     | Medium   | Rule 8 of the Interface Specification,   | registers, four-state      | Designed in.       |
|      | reset. A system that holds ``ahb_hready``    |          | section 7: ``ahb_hready`` is high during | check                      | Passed             |
|      | low through the whole reset leaves them      |          | reset, as every AHB-Lite interconnect    |                            |                    |
|      | unknown and can see a transfer that no       |          | drives it.                               |                            |                    |
|      | master started.                              |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| L5   | The scan outputs came straight from the last | Low      | Each scan output is gated by ``scan_en`` | four-state check           | Fixed. Four-state  |
|      | flip-flop of each chain. Six chains ended on |          | in the stitching stage.                  |                            | check passed on    |
|      | data registers without reset, so six scan    |          |                                          |                            | the final netlist  |
|      | outputs stayed unknown in functional mode.   |          |                                          |                            |                    |
|      | Found by the four-state check.               |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| C1   | An overlap of the two resets shorter than 10 | Medium   | Any overlap counts as both resets        | reset_both                 | Specification      |
|      | ns can clear every generation, although the  |          | together, and the dispatcher and kernels |                            | changed. No design |
|      | specification called it two single resets,   |          | are then reset too. Both resets are low  |                            | change             |
|      | so a kernel running through it retires a new |          | together at power-up (Specification,     |                            |                    |
|      | launch of its slot.                          |          | section 7.5, Interface Specification,    |                            |                    |
|      |                                              |          | rule 7).                                 |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| C2   | After a single-domain reset, CONTROL comes   | Medium   | Fixed by a late RTL change. The slot of  | gen_wrap, reset_fab,       | Fixed. Passed      |
|      | back enabled, so software cannot hold new    |          | every launch that had not completed is   | reset_se, launch protocol  |                    |
|      | packets in time, and a kernel that writes a  |          | held across the reset until its old      | model                      |                    |
|      | child packet cannot complete while packets   |          | completion arrives or software releases  |                            |                    |
|      | are held. Slot 0 reaches an old generation   |          | it with the present clear count          |                            |                    |
|      | again after 16 short launches, and the old   |          | (Specification, section 4.8.1). Reviewed |                            |                    |
|      | kernel's completion then retires a new       |          | as H1 to H12.                            |                            |                    |
|      | launch.                                      |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| C3   | No value of ``READ_TAGS`` in the accepted    | Medium   | The planned size is corrected to the     | trial synthesis, unit      | Specification      |
|      | range brings the block near the planned      |          | synthesized count, with a table of cells | synthesis                  | changed            |
|      | 50,000 cells.                                |          | per unit (Specification, section 5.2).   |                            |                    |
|      |                                              |          | The function is neither cut nor padded.  |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| C4   | The specification did not say when the       | Low      | The ``clk_se`` side clears its pointers  | reset_se                   | Specification      |
|      | ``clk_se`` side clears its FIFO pointers in  |          | only after the fabric side acknowledged, |                            | changed. Passed    |
|      | a dispatch-initiated clear. Cleared by       |          | as the RTL does (Specification, section  |                            |                    |
|      | ``se_rst`` directly, the completion FIFO     |          | 7.4).                                    |                            |                    |
|      | would expose an unwritten entry to the       |          |                                          |                            |                    |
|      | fabric side.                                 |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| C5   | A dispatch can still be loaded into the      | Low      | The port table gives that window, and    | reset_fab                  | Specification      |
|      | formatter for up to 6 ``clk_se`` edges after |          | rule 6 covers the dispatch (Interface    |                            | changed. Passed    |
|      | ``rst_fab_n`` falls, which the port table    |          | Specification, section 9).               |                            |                    |
|      | did not allow.                               |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| C6   | The bound of the read-2 queue was off by     | Low      | The bound is READ_TAGS + 1, and the      | tag_fill                   | Specification      |
|      | one: a read 1 can take a freed tag while     |          | bypass register holds the extra request  |                            | changed. Passed    |
|      | that tag's read 2 is still in stage 2.       |          | (Specification, section 4.4).            |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

==================================
3. Review of the held slots
==================================

The fix of case C2 changed the architecture after the RTL freeze, so the
changed parts of the Specification and the Interface Specification were
reviewed again before the RTL changed, by a reader who had no part in the
change and worked from the requirements and those two documents alone. The
review found no sequence in which the block itself, without a software
release, lets a completion or registration from before a reset act on a
launch made after it. Its findings on the release and the text, with their
fixes, are given in the following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| H1   | A dispatch that the formatter finishes after | High     | Rule 6 counts the dispatch presented on  | launch protocol model      | Specification      |
|      | ``rst_fab_n`` is not yet taken by the        |          | the port when software takes the         |                            | changed. Passed    |
|      | dispatcher, which can report every kernel    |          | dispatcher's set of kernels (Interface   |                            |                    |
|      | from before the reset as ended. A release    |          | Specification, section 7).               |                            |                    |
|      | then frees its slot, and after 15 reuses its |          |                                          |                            |                    |
|      | completion retires a new launch.             |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H2   | A release decided before a second reset of   | High     | An 8-bit clear count advances at every   | gen_wrap, launch protocol  | Fixed. Passed      |
|      | one domain can free the slots that the       |          | clear. The release is a write of the     | model (release without the |                    |
|      | second reset holds, and software cannot make |          | count to RELEASE and is ignored when the | count check fails)         |                    |
|      | its decision and its write atomic against a  |          | count has changed or a clear is active.  |                            |                    |
|      | reset pin.                                   |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H3   | A release on a write-1-to-clear bit of       | Medium   | The release moved to RELEASE, and STATUS | gen_wrap (a STATUS write   | Fixed. Passed      |
|      | STATUS, beside se_reset_seen, is set off by  |          | bit 3 is read-only.                      | of 0x9 releases nothing)   |                    |
|      | the usual read and write back of STATUS.     |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H4   | Rule 6 did not tie the end of a kernel to    | Medium   | Rule 6 names the completion event taken  | none (rule for software)   | Specification      |
|      | the completion port or to its packets.       |          | at the port, or never presented, and     |                            | changed            |
|      |                                              |          | every packet accepted or never           |                            |                    |
|      |                                              |          | presented.                               |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H5   | Launches that never reached the dispatch     | Medium   | Not changed. Freeing them at the clear   | none                       | Open, a weakness   |
|      | FIFO are held too, so up to 255 slots can    |          | needs a per-slot record of the dispatch  |                            | of the design      |
|      | wait for the release.                        |          | FIFO write. Held slots never exceed the  |                            |                    |
|      |                                              |          | slots allocated at the clear, and        |                            |                    |
|      |                                              |          | software counts them against rule 1      |                            |                    |
|      |                                              |          | until the release.                       |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H6   | Software cannot read how many slots are      | Medium   | HELD_SLOTS at 0x3C gives the number of   | held_slots                 | Fixed in release   |
|      | held, so it cannot keep rule 1 exactly.      |          | held slots, from release 1.1 (Interface  |                            | 1.1. Passed        |
|      |                                              |          | Specification, sections 7 and 8.9).      |                            |                    |
|      |                                              |          | Rules 1 and 6 use it.                    |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H7   | The cycle-level effect of the clear on the   | Medium   | Section 4.8.1 of the Specification       | reset_fab, reset_se,       | Specification      |
|      | tracker was not specified.                   |          | states what each clear edge does and     | gen_wrap                   | changed. Passed    |
|      |                                              |          | that nothing else acts during the clear. |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H8   | The text did not say that a release is not a | Low      | A release makes no macro read, no parent | gen_wrap                   | Specification      |
|      | retire, so a release built through the       |          | decrement and no generation change.      |                            | changed. Passed    |
|      | retire path could decrement a reused parent. |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H9   | The reset tables were loose about the held   | Low      | The tables of the Specification,         | none                       | Specification      |
|      | bits.                                        |          | sections 7.5 and 7.6, and of the         |                            | changed            |
|      |                                              |          | Interface Specification, section 9, name |                            |                    |
|      |                                              |          | the held bits.                           |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H10  | Two rows of the completion table overlapped, | Low      | The held row takes precedence. Releases  | gen_wrap                   | Specification      |
|      | and every release is logged as a stale       |          | stay counted and logged as stale events, |                            | changed            |
|      | event.                                       |          | since they are completions of abandoned  |                            |                    |
|      |                                              |          | launches.                                |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H11  | The model-checking section described the old | Medium   | The launch protocol model covers held    | launch protocol model      | Fixed. Passed      |
|      | mechanism.                                   |          | slots, the clear count and the release   |                            |                    |
|      |                                              |          | with two resets per run (Specification,  |                            |                    |
|      |                                              |          | section 11).                             |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| H12  | The figure of 16 reuses in about 60 cycles   | Low      | The figure is corrected.                 | none                       | Specification      |
|      | cannot be reached, since each reuse needs a  |          |                                          |                            | changed            |
|      | dispatch-to-retire round trip.               |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
4. Review of the held-slot count
====================================

The HELD_SLOTS register of release 1.1 was reviewed before its RTL patch was
written, by a reader who worked from the requirements of the change and the
changed sections of the two specifications alone. The reader worked a clear
during retires, a release write against an old completion, a second reset
before the release, the count at 256 and at 0, a read in the first cycle after
each reset, and a completion and an allocation just before a clear. Every
finding, with its fix, is given in the following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| K1   | With both resets, an edge with gen_clear and | Medium   | gen_clear takes precedence over the      | reset_both, held_slots     | Specification      |
|      | fab_clear asserted together was not said to  |          | holding of a clear: every slot ends free |                            | changed. Passed    |
|      | free an allocated slot, so a slot could read |          | with generation 0 and its held bit at 0  |                            |                    |
|      | as held while HELD_SLOTS reads 0.            |          | (Specification, section 4.8.1).          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| K2   | The register map gave HELD_SLOTS a reset     | Medium   | The reset value is live (section 8.9).   | held_slots (first read     | Specification      |
|      | value of 0, and the first read after         |          | The first clear edge comes while the     | after each reset)          | changed. Passed    |
|      | rst_fab_n could be read as 0, the slots from |          | internal reset is asserted, so the first |                            |                    |
|      | before, or all held slots.                   |          | read after rst_fab_n returns every held  |                            |                    |
|      |                                              |          | slot. After rst_se_n the count rises at  |                            |                    |
|      |                                              |          | the first clear edge.                    |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| K3   | A read right after a RELEASE write that acts | Medium   | Rule 6 reads HELD_SLOTS two or more      | held_slots (reads on the   | Specification      |
|      | still returns the old count, and rule 6 took |          | edges after the data phase of the write, | two edges after a release) | changed. Passed    |
|      | any non-zero read as slots still held.       |          | and section 8.9 states the two reads     |                            |                    |
|      |                                              |          | that still return the old count.         |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| K4   | The count of incomplete slots fell with each | Low      | The count falls with each completion     | held_slots (completion     | Specification      |
|      | accepted completion, which the port table    |          | that the tracker applies (Specification, | before the clear edge)     | changed. Passed    |
|      | uses for a handshake that a clear can still  |          | section 4.8.1).                          |                            |                    |
|      | drop.                                        |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| K5   | Release 1.0 reads 0 at 0x3C, which rule 6    | Low      | Rules 1 and 6 use HELD_SLOTS from        | none (rule for software)   | Specification      |
|      | takes to mean that no slot is held.          |          | release 1.1, and software for release    |                            | changed            |
|      |                                              |          | 1.0 counts the held slots itself. The ID |                            |                    |
|      |                                              |          | register is not changed, so that the ECO |                            |                    |
|      |                                              |          | changes the one register only, and the   |                            |                    |
|      |                                              |          | chip team knows the release it           |                            |                    |
|      |                                              |          | integrates.                              |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
5. Review of the 1.0 GHz grade
====================================

Release 2.0 adds a 1.0 GHz grade of ``clk_fab`` to the 800 MHz grade, with one
layout for both (Specification, section 7.1). The plan of the grade was
reviewed once, by reading it against the requirements and the limits of both
grades. The limits file, the port shares, one layout for both grades, hold,
scan shift, the static drop at 1.25 times the current, the completion and
chase goals and the die were examined, and no fault was shown in them. The
findings, with their fixes, are given in the following table as G1 to G5.

The changed sections of the Specification and the Integration Notes were then
reviewed once more, by reading them against the requirements and the limits
of both grades with the kit's Liberty delays at SS and FF, before the flow
changed. Findings G6 to G9 come from that review. Its other cases showed no
fault. The chase stage at 1.0 GHz at SS leaves about 90 ps in LVT cells
(777 ps of 867 ps after uncertainty, spread and OCV). Every registered
output fits its budget with over 200 ps to spare, and an input at FF needs
about 47 ps of added hold, as the hold repair gives. The Gray pointers keep
their order at the bound of 800 ps with the spreads widened by OCV
(975.6 ps against 1,000 ps), and the synchronizer stages have about 800 ps to
resolve. The static drop at the 1.0 GHz workload could not be decided from
the text, so the sign-off drop analysis at that workload covers it.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| G1   | If the read round trip stays 80 ns, it is 80 | High     | The bench's read trip is a setting, and  | workload_trip80 in run 1   | Closed: 3.680 to   |
|      | cycles at 1.0 GHz. A read then holds its tag |          | the step ``workload_trip80`` measures    | at seeds 1 to 10; the      | 3.703 cycles at    |
|      | for 83 cycles and a launch for 166           |          | the 80-cycle case. Release 3.0 sets      | 80-cycle launch goal of    | 80, ratio 0.920 to |
|      | tag-cycles, and 36 tags give one launch      |          | ``READ_TAGS`` to 45 and the 1.0 GHz      | sign-off                   | 0.926 (launch      |
|      | every 4.61 cycles, 15% over the 4-cycle      |          | grade's limits carry the interval at the |                            | figures of release |
|      | goal. The bench answered every read in 64    |          | 80-cycle trip as a goal of its own       |                            | 3.0)               |
|      | cycles and could not show it.                |          | (Specification, sections 5.1 and 5.2).   |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G2   | A pass or fail rule on register spread at    | High     | Spread targets per corner, derived from  | clock report on the 2.0    | Passed: 48.0, 33.0 |
|      | the tree builder's bound of 25 ps would fail |          | the setup and hold that they cost        | layout                     | and 28.2 ps at SS, |
|      | the tree of the 800 MHz grade at every       |          | (Specification, section 7.1.3). A target |                            | TT, FF             |
|      | corner (39.5, 30.4 and 28.9 ps), although    |          | still missed after three attempts is     |                            |                    |
|      | that tree closed timing.                     |          | listed as a miss with its figure.        |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G3   | A pending row of the grade was thought not   | Medium   | The first part does not hold, because    | lock check, the README's   | Passed: lock check |
|      | to be covered by the locked pending list.    |          | the locked row ``*`` covers any row, as  | rebuild command            | compared 3 of 3    |
|      | The commit of release 1.1 fails the lock     |          | the lock check shows. Releases 1.0 and   |                            | files              |
|      | check when it is built beside the locked     |          | 1.1 are rebuilt from commit ``774dc6b``  |                            |                    |
|      | files, since its bench differs.              |          | in a clone with no locked files beside   |                            |                    |
|      |                                              |          | it.                                      |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G4   | At 1.0 GHz both clocks have a period of      | Medium   | Extra crossing and reset runs with       | crossing and reset runs at | Passed at both     |
|      | 1.000 ns in the bench, so every ``clk_se``   |          | ``+period_ns`` of 0.996 and 1.004 ns     | 0.996 and 1.004 ns         | grades             |
|      | edge falls at one fixed phase of             |          | ahead of sign-off's own, so that the     |                            |                    |
|      | ``clk_fab``, and the synchronizers and Gray  |          | phase moves by 4 ps a cycle.             |                            |                    |
|      | compares see that phase only.                |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G5   | The crossing bound of 1,000 ps holds the     | Medium   | A bound of 800 ps, derived from the      | sign-off's crossing and    | Passed in both     |
|      | path of each bit alone, so two changes of a  |          | source period less the register spread   | timing checks, the         | grades             |
|      | Gray pointer one source period apart can     |          | of both clocks, in the constraints of    | derivation in the          |                    |
|      | arrive out of order. A change that takes     |          | both grades (Specification, section      | Specification              |                    |
|      | 1,000 ps on one bit is overtaken by one that |          | 7.1.2).                                  |                            |                    |
|      | takes 45 ps on the next when the register    |          |                                          |                            |                    |
|      | spread is 50.6 ps, at 1.0 GHz and already at |          |                                          |                            |                    |
|      | 800 MHz for pointers launched on ``clk_se``. |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G6   | The Interface Specification (section 8.9)    | Medium   | The interface text is corrected to the   | held_slots run, which      | Fixed in the text; |
|      | raised the held count by the launches whose  |          | launches whose completion the tracker    | compares every HELD_SLOTS  | held_slots,        |
|      | completion the tracker had applied, and the  |          | had not applied, as the Specification,   | read with the reference    | parents_fab and    |
|      | Specification (section 4.8.1) by those it    |          | the RTL and the reference model have it. | model; parents_fab and     | parents_se pass    |
|      | had not applied. With 10 slots allocated, 4  |          |                                          | parents_se, a reset of one |                    |
|      | of them completed, and ``rst_se_n`` alone,   |          |                                          | domain with completed      |                    |
|      | the Specification gives 6 and the interface  |          |                                          | parents waiting            |                    |
|      | text 4.                                      |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G7   | The zero-wait AHB read loads the read data   | Medium   | No change to the protocol. Timing repair | sign-off setup at SS at    | Passed: +14.4 ps   |
|      | register at the edge that ends the address   |          | sizes the cone and gives it SLVT cells   | 1.0 GHz on the routed      | at SS, 1.0 GHz     |
|      | phase. At 1.0 GHz the input path from        |          | where it needs them, within the 28%      | layout                     |                    |
|      | ``ahb_haddr`` and ``ahb_hready`` has 345.5   |          | limit.                                   |                            |                    |
|      | ps inside the block (1,000 less 544, 38, 50  |          |                                          |                            |                    |
|      | and 22.5 ps), and a decode, a 16:1 read      |          |                                          |                            |                    |
|      | select and setup take about 362 ps in LVT    |          |                                          |                            |                    |
|      | cells before wire.                           |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G8   | Retuning ``READ_TAGS`` to 42 for an 80-cycle | Low      | 45 tags (180 tag-cycles against 166),    | trips and tags table;      | Closed: 45 tags,   |
|      | round trip leaves 1.2% of the tag budget     |          | set in release 3.0 from the table of     | launch figures of release  | 7.4 to 8.0% under  |
|      | (168 tag-cycles against 166) for the         |          | trips and tags of release 2.1 and the    | 3.0                        | 4 cycles at 80     |
|      | arbitration losses, for which section 5.2 of |          | ten-seed table of release 3.0            |                            | over ten seeds     |
|      | the Specification keeps about 7%.            |          | (Specification, section 5.2).            |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| G9   | The Integration Notes gave a mean clock      | Low      | The Integration Notes define it: the     | sign-off's port skew check | Fixed in the text; |
|      | arrival (404.4 ps for ``clk_fab`` at SS)     |          | mean over the rising-edge registers of   | at every corner            | port skew passes   |
|      | below every register arrival of the same     |          | the arrival midway between early and     |                            |                    |
|      | table (409.8 to 449.4 ps), so the reference  |          | late, without the macros and clock       |                            |                    |
|      | of the port budgets was not defined.         |          | gates, while the table gives late        |                            |                    |
|      |                                              |          | arrivals with derates.                   |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
6. Review of release 3.0
====================================

The plan of release 3.0 (``READ_TAGS`` raised from 36 to 45 in both grades
for the 80-cycle read trip at 1.0 GHz, a new layout with spare cells on the
outline and pins of release 2.1, the bench and reference model of release 2.1
locked, and a goal on the 80-cycle launch interval) was reviewed once, by
reading it against the requirements, the lock and the project at release
2.1. The reader worked cases where the plan gives a wrong, infeasible or
unverifiable result. The bench and reference model at 45 tags (6-bit read
IDs, 64-entry tag arrays, the register check, the tag fill against the ring,
the rate formulas from the ``READ_TAGS`` value read from the block), the RTL
widths, the locked pending row against the goal's pending row, the landing
checks, the utilization on the fixed die and the static drop were examined,
and no fault was shown in them. Before the plan was filed, the locked bench
was run once on the RTL of release 2.1 with ``READ_TAGS`` at 45 and at 48,
which showed finding W6. The findings, with their fixes, are given in the
following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| W1   | Spare flip-flops of the block's own kind are | High     | Spares are created after global          | scan shift check,          | Passed: the three  |
|      | scan flip-flops on no chain. The scan shift  |          | placement with inputs and clocks tied.   | floorplan check and        | checks pass on the |
|      | check and the floorplan check of the placed  |          | The scan shift check, the floorplan      | landing checks on the 3.0  | 3.0 layout with    |
|      | database count them as unchained, and a tied |          | check and the landing checks leave out   | layout, with their failing | its 740 spares,    |
|      | clock can raise check_setup warnings that    |          | spare_* by name, each with its reason,   | cases                      | and each fails on  |
|      | the landing checks treat as faults, so make  |          | and each fails on a functional flip-flop |                            | its bad case       |
|      | ci and make signoff fail on a correct        |          | left off its chain or unclocked.         |                            |                    |
|      | layout.                                      |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W2   | make signoff records its figures, so a       | Medium   | The order of release 2.1: make signoff   | release 3.0 record         | Followed: make     |
|      | release run on the same build compares the   |          | on the commit with the final RTL, flow   |                            | signoff of         |
|      | record with itself, and the release commit   |          | and bench; its record committed as the   |                            | 54dfdef, release   |
|      | cannot hold the record of its own run        |          | release commit; the release runs on that |                            | commit 381d72e,    |
|      | without a second build.                      |          | build at the release commit; both        |                            | release runs PASS  |
|      |                                              |          | commits named.                           |                            | on that build      |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W3   | Falling back to the tree settings of release | Medium   | Up to three attempts, as in G2: the      | clock report of each       | Met at attempt 2:  |
|      | 2.0 was safe in 2.1 because the netlist was  |          | first at the insertion delay while       | attempt                    | insertion 413.3,   |
|      | rebuilt byte for byte. With about 1,000 more |          | holding the spread, the fallback judged  |                            | 320.7 and 274.0    |
|      | flip-flops, the spares and a new placement,  |          | by the clock report on the 3.0 layout; a |                            | ps, spread 26.1,   |
|      | those settings can break the 50 ps spread    |          | target still missed is a listed miss     |                            | 18.9 and 17.4 ps   |
|      | target at SS (48.0 ps in 2.0), and the plan  |          | with its figure.                         |                            | at SS, TT and FF   |
|      | had no next step.                            |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W4   | A pending row for a fault of the locked      | Medium   | Such a row leaves 3.0 not signed off,    | bench run of both design   | No bench fault:    |
|      | bench makes the verdict SIGNOFF OPEN and     |          | and the README says so. The locked bench | files at 45 tags           | every run passes   |
|      | fails the release run, so the plan's         |          | was run at 45 and 48 tags before the     |                            | at 45 tags, 480 of |
|      | done-when could not be met while the release |          | plan was filed (W6).                     |                            | 480 in the seed    |
|      | went ahead.                                  |          |                                          |                            | campaign           |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W5   | The plan gave the new goal at 36 tags as     | Medium   | The figure is corrected. The ten-seed    | launch table of the seed   | Passed: both goals |
|      | 1.16, but its limit there is 160 / 36 = 4.44 |          | table is taken from run 1 as sign-off    | campaign (make             | hold at every seed |
|      | cycles, so it reads 1.045. The plan's        |          | runs it, at 1.25 and 1.000 ns, and both  | launch-table)              | in both grades; 48 |
|      | ten-seed runs set the workload step itself   |          | launch goals must hold at every seed     |                            | tags not needed    |
|      | to 80 or 88 cycles, while sign-off judges    |          | before the layout, or 48 tags are tried  |                            |                    |
|      | workload_trip80 after a 64-cycle workload in |          | the same way.                            |                            |                    |
|      | run 1. The 64-cycle goal at 45 tags was      |          |                                          |                            |                    |
|      | never run at 1.25 ns.                        |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W6   | At 45 or 48 tags the bench's fourth run      | High     | A trace of the flagged step at 45 tags   | chase,flagged in both      | Fixed: 4.542 to    |
|      | fails on the flagged launch rate: 5.086      |          | showed the indices held 167.6 and 164.4  | design files at seeds 1 to | 4.611 cycles       |
|      | cycles against a design rate of 4.467 at 45  |          | cycles and a materializer start every    | 10, at 1.25 and 1.000 ns;  | against 4.690 at   |
|      | tags (4.69 with its 5% allowance). The block |          | 5.23 cycles: it started a launch only at | make staging-hold          | every seed in both |
|      | held a flagged launch's two staging indices  |          | the previous one's handoff, and a        |                            | grades             |
|      | about 165 cycles where its specification     |          | flagged launch's two serial reads of the |                            |                    |
|      | estimates 140, so the staging pool bound the |          | low staging macro, three edges each,     |                            |                    |
|      | rate.                                        |          | with the R-path writes that win that     |                            |                    |
|      |                                              |          | macro, took about five cycles. Two       |                            |                    |
|      |                                              |          | launches now share the build             |                            |                    |
|      |                                              |          | (Specification, section 4.6), and the    |                            |                    |
|      |                                              |          | indices are held 145.7 and 142.8 cycles  |                            |                    |
|      |                                              |          | against 143 and 142 from the stage       |                            |                    |
|      |                                              |          | counts (section 5.2).                    |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
7. Review of release 3.1
====================================

The plan of release 3.1 (CONTROL bit 1, ``serial_build``, which turns the
two-launch build off, made as a metal-only ECO of spare cells on the routed
release 3.0 database, with the limits of both grades unchanged) was reviewed
once, by reading it against the requirements, the lock and the project at
release 3.0. The reader worked cases where the plan as written gives a
wrong, infeasible or unverifiable result. The spare kinds of one cluster
against the register, its read data and the start gating, the ``[frozen]``
keep list against the new clock sink, the chain place and the tie nets, the
bench's ability to tell the serial flagged interval from the two-launch
one within its 5%, and the locked goals, which are judged with the bit at
0, were examined, and no fault was shown in them. The read-data term lies on
the AHB-Lite read path, which lost 84 ps at 800 MHz to a similar term in
release 1.1, and was named as the path to read first. The findings, with
their fixes, are given in the following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| X1   | The plan wrote the change into rtl/, tb/ and | High     | As in release 1.1: the tree stays at     | signoff lock; make signoff | Passed: lock 2 of  |
|      | model/, made the ECO a flow stage and put    |          | 3.0, the RTL, bench and model change is  | from a clean checkout,     | 2 in both ECO      |
|      | [frozen] into the grades' own                |          | the patch eco/serial_build.patch applied | which builds base and ECO  | configurations,    |
|      | configurations. The requirements keep the    |          | to a copy, the ECO is the script         |                            | and make signoff   |
|      | frozen design's RTL and scripts as they are, |          | eco/serial_build.tcl on the routed 3.0   |                            | built base and ECO |
|      | so a clean checkout of 3.1 could no longer   |          | database, and each grade has its own ECO |                            | from a clean clone |
|      | build the 3.0 base that the ECO starts from. |          | configuration with the same limits,      |                            | of c0736c2         |
|      |                                              |          | [frozen] and goals of its own. The lock  |                            |                    |
|      |                                              |          | is unchanged.                            |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| X2   | Sign-off's equiv and rtl checks pair         | High     | The used spare takes the synthesized     | equiv and rtl of both ECO  | Passed: equiv and  |
|      | registers by name. A fresh synthesis renamed |          | name of its register, which changes no   | configurations             | rtl 6 of 6 in both |
|      | 194 registers in release 1.1, and a used     |          | mask. files.synth is the patched RTL     |                            | ECO configurations |
|      | spare flip-flop keeps its spare_* name, so   |          | synthesized with the register names of   |                            |                    |
|      | both checks fail on a correct ECO.           |          | release 3.0 restored (242 renamed back). |                            |                    |
|      |                                              |          | The register is held in true polarity.   |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| X3   | "Identical to 3.0 by DEF and GDS checksum"   | Medium   | The rebuilt base DEF is compared with a  | make eco-base-check, make  | Passed: equal DEF, |
|      | cannot be judged: the GDS writer stores the  |          | build at the 3.0 release commit 381d72e, | eco-masks, release 3.1     | SHA-256 kept; 12   |
|      | write time, and no checksum of the 3.0 build |          | and its SHA-256 is kept in               | record                     | masks differ, none |
|      | was recorded.                                |          | eco/base_def.sha256, which make          |                            | below M1           |
|      |                                              |          | eco-base-check compares. GDS files are   |                            |                    |
|      |                                              |          | compared layer by layer (make            |                            |                    |
|      |                                              |          | eco-masks).                              |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| X4   | Stitching the new flip-flop into "the        | Medium   | The register joins the clk_fab chain of  | scan shift check of the    | Passed: chain 4 at |
|      | nearest chain" can make one clk_fab chain    |          | the shorter length whose member lies     | 3.1 netlist; chain check   | 1,439, clk_fab     |
|      | two longer than another, and the project's   |          | nearest, the ECO stage stops if the      | of the ECO stage           | chains 1,438 to    |
|      | floorplan check fails chains unbalanced by   |          | chains differ by more than one, and the  |                            | 1,439, 16 chains   |
|      | more than one. The added QN flips that       |          | chain report, the chain table and the    |                            | flushed            |
|      | chain's polarity.                            |          | polarity are updated. The floorplan      |                            |                    |
|      |                                              |          | check reads only the placed DEF, whose   |                            |                    |
|      |                                              |          | chains end before the scan output gates, |                            |                    |
|      |                                              |          | so the chains of the routed 3.1 DEF are  |                            |                    |
|      |                                              |          | traced by the scan shift check.          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| X5   | "At 0 the block behaves as 3.0, cycle for    | Medium   | An equivalence proof of the patched RTL, | make serial-zero-proof,    | Passed: proved in  |
|      | cycle" rested only on the 3.0 bench passing, |          | with both readers of the bit held at 0,  | make                       | 7 s; failing case  |
|      | which allows 5% on rates and never writes    |          | against the 3.0 RTL on every output in   | serial-zero-proof-fail     | not equivalent in  |
|      | bit 1 as 1, so a start delayed by a cycle at |          | every cycle from reset (make             |                            | 26 s               |
|      | 0 would pass.                                |          | serial-zero-proof), with a failing case  |                            |                    |
|      |                                              |          | at 1 (make serial-zero-proof-fail). That |                            |                    |
|      |                                              |          | the register stays 0 until a write of 1  |                            |                    |
|      |                                              |          | rests on reading the patch.              |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
8. Review of release 3.2
====================================

The changes of release 3.2 (the failed-launch parent link loaded only at a
linked failure, the release rule with the count of clears since the last
read of RELEASE, and the registered copies of the reset synchronizer
outputs with their test-mode bypass) were reviewed once, by reading the
requirements, the Specification, the Interface Specification, the RTL and
the constraints. The reader worked the fault-1 pattern in every request
register, reads of RELEASE held by wait states, inside a clear and at the
edge at which a clear begins, 255 against 256 clears, both resets together,
a write open when ``rst_fab_n`` falls, the recovery bounds with the extra
edge (``pkt_ready`` about 17 ``clk_fab`` cycles after ``rst_fab_n`` rises,
traffic about 19 ``clk_se`` cycles after ``rst_se_n`` rises, the AHB hold
and the dispatch freeze), the ports at the first edge after each pin, the
timing of the new paths and test mode, and showed no fault in them. The
findings are given in the following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| Y1   | Software reads RELEASE (count 5) in step a   | Medium   | Release 3.3: a read opens the release    | Bench step release_reread, | Fixed in release   |
|      | of rule 6, 256 clears follow, and a second   |          | window only when none is open, and every | Interface Specification,   | 3.3. The step      |
|      | agent reads RELEASE. The read restarts the   |          | write closes it, so no read between      | section 8.8                | fails on 3.2       |
|      | count of clears, so the first agent's write  |          | steps a and c restarts the count. The    |                            |                    |
|      | of 5 frees the slots of the later clears.    |          | rule on other readers is withdrawn.      |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| Y2   | A write of the present count whose data      | Low      | The rule is stated as the design acts:   | Interface Specification,   | Documented; not    |
|      | phase ends at the edge at which a clear      |          | no clear may be active in the write's    | sections 8.8 and 10        | tested             |
|      | begins passes every condition of the written |          | data phase or in the cycle after it.     |                            |                    |
|      | rule, but the release lands in the first     |          | Software then sees HELD_SLOTS not 0 and  |                            |                    |
|      | cycle of the clear, which keeps the held     |          | starts again from step a, as rule 6      |                            |                    |
|      | bits, so the write has no effect.            |          | says.                                    |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
9. Review of release 3.3
====================================

The changes of release 3.3 (the release window of RELEASE and the registered
reset copies that release with their synchronizers) were reviewed once, by
reading the Interface Specification, the Specification, the RTL, the locked
bench and the crossing configuration, and by a four-state simulation of a
testbench of the review's own against the new and the release 3.2 RTL. The
locked bench, synthesis, the reset fan-out check and sign-off were not run
for the review. The simulation showed the write of the count read plus one
after one reset acting, a second write without a read ignored, a read and a
write at the same edge, the stale write after 256 clears and another agent's
read ignored (acting on 3.2), a window left open by an earlier read refused
once and then released by the steps started again, a held AHB read after
``rst_fab_n`` completed at the third edge (fourth on 3.2), and no X at the
ports after reset. Every place of the locked bench and the project's steps
that writes RELEASE has a read of RELEASE since the previous write wherever
it expects the write to act.

The review read the first form of both changes. The released form gives each
copy a first stage of its own (finding Z1) and restarts the count of clears at
every edge at which the window is closed or closing, which takes the AHB
address decode off the count's path and changes no outcome of a read or a
write. That form was not reviewed again. The findings are given in the
following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| Z1   | The first form of the copies sampled each    | High     | Each copy has a first stage of its own,  | Sign-off crossings         | Fixed before       |
|      | synchronizer's first stage beside its        |          | preset by the pin beside the             |                            | release            |
|      | second, so a first stage fed two flip-flops, |          | synchronizer's (Specification, section   |                            |                    |
|      | which the crossing scheme of a reset         |          | 7.2).                                    |                            |                    |
|      | forbids.                                     |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| Z2   | When the pin rises close to an edge, the     | Low      | None. The ports open only when both have | Specification, section 7.2 | Documented; not    |
|      | synchronizer and the copy's chain can        |          | released, and the repeated write has the |                            | simulated          |
|      | resolve one edge apart. If the copy releases |          | same data, as for a write open when the  |                            |                    |
|      | first, a register write held on the AHB port |          | pin falls (Interface Specification,      |                            |                    |
|      | acts at that edge and again when it          |          | section 8.7).                            |                            |                    |
|      | completes.                                   |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| Z3   | A reset pulse shorter than one clock cycle   | Low      | None. Every reset must stay low for at   | Integration Notes, section | Out of the         |
|      | holds each copy for one edge where release   |          | least 10 ns (Integration Notes, section  | 7                          | specified use      |
|      | 3.2 held it for two, so se_clear can drop    |          | 7).                                      |                            |                    |
|      | for one clk_se cycle before the handshake    |          |                                          |                            |                    |
|      | raises it.                                   |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| Z4   | Software reads N in step a, another agent    | Medium   | Every write closes the window, so the    | Interface Specification,   | Documented; not    |
|      | writes RELEASE, 256 clears follow, any read  |          | rule holds only while the software that  | section 8.8                | tested             |
|      | opens a new window, and the write of N frees |          | releases is the one agent that writes    |                            |                    |
|      | the slots of the later clears.               |          | RELEASE. Section 8.8 states it.          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| Z5   | A read of RELEASE while gen_clear is still   | Low      | None in the RTL. Section 8.8 gives the   | Interface Specification,   | Superseded in      |
|      | high after both resets opens no window, so   |          | edges. Release 3.2 acted the same for    | section 8.8                | release 3.4 (W4)   |
|      | the next write is ignored and the steps must |          | data phases ending one edge later.       |                            |                    |
|      | be started again.                            |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| Z6   | The text said a read returns the count from  | Low      | Section 8.8 gives the held read, whose   | Interface Specification,   | Documented         |
|      | before a clear that begins at the edge that  |          | value is sampled at its last edge, with  | section 8.8                |                    |
|      | opens the window, which is not so for a held |          | the clears between counted in the        |                            |                    |
|      | read.                                        |          | window.                                  |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+

====================================
10. Review of release 3.4
====================================

The change of release 3.4 (both resets leave the release window open with its
count of clears at 256) was reviewed once, by reading the Interface
Specification, sections 7 to 9, the Specification, sections 4.8.1 and 7.5 to
7.6, the RTL of the tracker, the reset control, the synchronizers, the
registers and the top level, and the reference model's and the bench's
release and reset code. A testbench of the review's own drove the whole block
over AHB with the new and the release 3.3 tracker, under the four-state
simulator and under the simulator with random start values (three seeds), at
a ``clk_fab`` period of 1.0 ns with one ``clk_se`` phase. Its cases were the
first and second pass of rule 6 after power-up, a stale count followed by both
resets and one or two reads, reads held in the reset and through the end of
``gen_clear``, a write whose data phase ends at each edge from 0 to 8 after
``rst_fab_n`` rises, a write and a read at the same edge, ``rst_se_n``
released from 11 edges before to 6 edges after ``rst_fab_n``, a write held
across both resets, and another agent's write and read. On the release 3.3
tracker the stale write acted in every case with a stale count. On the new
tracker it acted only in the other agent's case, and no unknown value reached
the window, the counts or the held slots after the first edge of
``gen_clear``. The review also built the bench with the project's steps on the
new RTL and ran part of its steps at 1.0 ns. It did not run synthesis, timing,
gate-level or scan simulation, the seed campaign or a late-resolving
synchronizer. The findings are given in the following table.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status             |
+======+==============================================+==========+==========================================+============================+====================+
| W1   | The reference model and the bench steps      | High     | The model keeps the release window as    | Bench runs 8, 10 and 12    | Fixed before       |
|      | expected the first matching RELEASE write    |          | the tracker does, and the bench starts   |                            | release            |
|      | after power-up or after both resets to act.  |          | the steps of rule 6 again where no write |                            |                    |
|      | On the new RTL, reset_fab failed ("launches  |          | has followed power-up or both resets     |                            |                    |
|      | after the release: 4719 of 4847 dispatches   |          | (testbench README, section 13).          |                            |                    |
|      | after 4000 cycles") and held_slots failed    |          |                                          |                            |                    |
|      | ("HELD_SLOTS reads 6, expected 0").          |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W2   | A write whose data phase ends while          | Low      | None in the RTL, since the outcome is a  | Interface Specification,   | Documented; not    |
|      | gen_clear lasts, from the third to the fifth |          | release that comes later, never one that | section 8.8                | tested             |
|      | clk_fab edge after rst_fab_n rises, the      |          | acts early. Section 8.8 and the          |                            |                    |
|      | repeat of a held write included, is ignored  |          | Specification, section 4.8.1, state it.  |                            |                    |
|      | and leaves the window open, so the next      |          |                                          |                            |                    |
|      | write is ignored too and rule 6 can take     |          |                                          |                            |                    |
|      | three passes.                                |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W3   | Section 8.8 said that a count read before    | Low      | Section 8.8 gives the condition that the | Interface Specification,   | Documented; not    |
|      | both resets never acts after them without    |          | software that releases is the one agent  | section 8.8                | tested             |
|      | the condition of finding Z4. Another agent's |          | that writes RELEASE.                     |                            |                    |
|      | write and read after both resets let the     |          |                                          |                            |                    |
|      | stale write act, as in release 3.3.          |          |                                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
| W4   | The README and finding Z5 still described a  | Low      | Finding Z5 no longer applies, since no   | Integration Notes, section | Fixed              |
|      | read while gen_clear lasts as the one read   |          | read opens a window after both resets    | 19                         |                    |
|      | that opens no window, and no document said   |          | until a write has closed it. The README  |                            |                    |
|      | that the first release after both resets     |          | and the Integration Notes, section 19,   |                            |                    |
|      | needs the steps of rule 6 twice.             |          | state the rule.                          |                            |                    |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+--------------------+
