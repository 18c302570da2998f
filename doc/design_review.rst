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
step and shown to fail. No simulation or tool run was part of the review. Findings R1 to R12 come from the first review of the plan,
and cases S1 to S6 from a second review of the corrected plan. The scan and
mode-change parts of the plan (bypassed reset synchronizers, test enable of
the clock gates, one clock per chain, the shift budgets) were examined and
showed no fault.

The findings are given in the following table with their severity, their fix
and the bench run, flow run or protocol model that covers them. Results are
entered in the status column as the runs are made.

+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                 | Status           |
+======+==============================================+==========+==========================================+============================+==================+
| R1   | Staging space was reserved read by read and  | High     | One staging index per launch, taken at   | backpressure (oldest read  | Designed in.     |
|      | released in packet order. With 33 launches   |          | pickup. Read 1 fills the low macro and   | 1 returned last, 300       | Bench run        |
|      | in flight and the oldest read 1 returning    |          | read 2 the high macro at that index. A   | cycles late, under full    | pending          |
|      | 300 cycles late, younger launches hold 63 of |          | flagged launch takes a second index.     | load)                      |                  |
|      | the 64 lines, the oldest read 2 finds none,  |          |                                          |                            |                  |
|      | and the in-order materializer never          |          |                                          |                            |                  |
|      | proceeds.                                    |          |                                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R2   | The chase stage had no place to wait. With   | High     | Read-2 queue, bypassed when empty, ahead | backpressure               | Designed in.     |
|      | ``axi_arready`` low for 6 cycles during a    |          | of reads 1 and 3 for tags and the AR     | (``axi_arready`` low       | Bench run        |
|      | burst of R beats, or with no free tag, a     |          | register. It holds ``READ_TAGS`` entries | during R bursts), tag_fill | pending          |
|      | read-2 address is lost or overwrites a       |          | (Specification, section 4.4).            | (all tags busy)            |                  |
|      | pending read address.                        |          |                                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R3   | The single-port tracker macro needed 6       | High     | The plan's fix (whole entry written at   | nested, completion,        | Designed in.     |
|      | accesses per child launch and 3 per sibling  |          | allocation, cache of eight counts) is    | tracker pipeline model     | Bench run and    |
|      | completion, which limits a stream of         |          | replaced by the fix of S1.               |                            | tracker pipeline |
|      | children to one launch per 6 cycles and a    |          |                                          |                            | model pending    |
|      | sibling burst to one event per 3 cycles.     |          |                                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R4   | A child's registration can reach the tracker | High     | Ordering rule for completions after      | reset_fab (stale           | Designed in.     |
|      | after its parent's completion when the ring  |          | child packets (Interface Specification,  | completion), errors        | Launch protocol  |
|      | is full. After ``rst_fab_n`` alone, a        |          | section 7). A 4-bit slot generation in   | (registration to a free    | model passed.    |
|      | running kernel's completion can name a slot  |          | the dispatch state, the completion event | slot), nested (assertion   | Bench run        |
|      | that was freed and reused. Either case       |          | and the parent field. Mismatches and     | of the ordering rule),     | pending          |
|      | retires the wrong launch or leaves a count   |          | references to free slots are dropped,    | launch protocol model      |                  |
|      | that never reaches 0.                        |          | counted and logged. Registration at beat |                            |                  |
|      |                                              |          | 1.                                       |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R5   | A reset of one domain cuts two-beat          | High     | The ingress discards a beat with         | reset_fab, reset_se,       | Designed in.     |
|      | transfers. After ``rst_se_n`` alone the      |          | ``pkt_last`` set where it expects beat   | reset_both (each reset in  | Bench run        |
|      | ingress takes beat 1 of a cut packet as beat |          | 0. The formatter's hold register         | each beat of each port)    | pending          |
|      | 0, and after ``rst_fab_n`` alone the         |          | survives a fabric clear, so a started    |                            |                  |
|      | formatter drops ``disp_valid`` between the   |          | dispatch is finished. The plan's         |                            |                  |
|      | two beats.                                   |          | acknowledge between dispatches is        |                            |                  |
|      |                                              |          | replaced by the fix of S4.               |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R6   | Ports complete transfers at the reset edges  | High     | Valid and ready outputs are gated by the | reset_fab, reset_se,       | Designed in.     |
|      | that the logic never sees. An AHB write in   |          | asynchronously asserted reset. The AHB   | registers (AHB write and   | Bench run        |
|      | the first cycle after ``rst_fab_n`` is       |          | address phase is held in flip-flops      | read in the first cycle    | pending          |
|      | answered OKAY and lost, and ``pkt_ready``    |          | without reset, and ``ahb_hreadyout`` is  | after reset, packet beat   |                  |
|      | and ``axi_arvalid`` stay high for up to a    |          | low until the internal reset ends.       | offered as the reset       |                  |
|      | cycle after the pin falls.                   |          |                                          | falls)                     |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R7   | The chase figure was counted to the AR       | Medium   | The figure is counted from the R         | chase                      | Designed in.     |
|      | handshake, which a 3-stage path reaches only |          | handshake edge to the edge that loads    |                            | Bench run        |
|      | at the fourth edge, so a design with a       |          | read 2 into the AR register. The goal    |                            | pending          |
|      | 3-cycle chase failed the goal of 3.          |          | stays at 3.                              |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R8   | A tag is held 67 cycles (pick, handshake,    | Medium   | Budget of 134 tag-cycles per launch.     | workload                   | Designed in.     |
|      | 64-cycle round trip, two cycles to free),    |          | ``READ_TAGS`` is set within 36 to 48     | (launch_rate_ratio),       | Bench run        |
|      | not 65. A launch holds 134 tag-cycles, so 33 |          | after the trial synthesis                | tag_fill (read_tags),      | pending          |
|      | tags give 4.06 cycles against a goal of 4.   |          | (Specification, section 5.2).            | trial synthesis            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R9   | A 12 µm channel between a pair of 64x256     | Medium   | Ring and staging channels are 24 µm      | placement run (utilization | Designed in. Run |
|      | macros must hold about 1,040 pin registers   |          | wide, without soft blockage.             | and congestion in the      | pending          |
|      | and the hold buffers of 528 inputs, which    |          |                                          | channels), floorplan check |                  |
|      | fill 95% of it.                              |          |                                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R10  | The IR drop was judged against 3% of the     | Medium   | The power corner of the locked limits is | full sign-off run (static  | Designed in. Run |
|      | typical supply (0.70 V), while the target is |          | SS.                                      | IR drop)                   | pending          |
|      | set at SS (0.63 V), where 3% is 18.9 mV. A   |          |                                          |                            |                  |
|      | drop of 19.3 mV passes the first reading and |          |                                          |                            |                  |
|      | fails the second.                            |          |                                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R11  | Widths restricted to odd multiples of 15 µm  | Medium   | The outline is taken directly from 50%   | floorplan check            | Designed in. Run |
|      | give outlines 28% apart, so for cell areas   |          | at 1.2 to 1. The M7 strap offset a = (W  | (utilization), strap share | pending          |
|      | from about 9,300 to 14,400 µm² no outline    |          | mod 30) / 2 keeps mirrored copies on the | script                     |                  |
|      | lies within a point of 50% utilization.      |          | feed points.                             |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| R12  | The locked ceiling of 100,000 cells lets a   | Medium   | None. The ceiling is twice the planned   | trial synthesis (cell      | Accepted without |
|      | netlist of up to 150,000 cells, three times  |          | size on purpose, because synthesis       | count)                     | change. Run      |
|      | the planned size, pass the size check.       |          | settings alone move the count by half.   |                            | pending          |
|      |                                              |          | The planned size is held by setting      |                            |                  |
|      |                                              |          | ``READ_TAGS`` at the value nearest       |                            |                  |
|      |                                              |          | 50,000 cells, and the count is reported. |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| S1   | Sixteen live parents whose children launch   | High     | Child counts of all 256 slots in         | completion and nested,     | Designed in.     |
|      | in rotation make the cache of eight counts   |          | flip-flops. The macro keeps only the     | both with children under   | Bench run and    |
|      | miss on every child. Each child then needs   |          | parent links (Specification, section     | 16 parents, tracker        | tracker pipeline |
|      | six macro accesses, so launches slow to one  |          | 4.8).                                    | pipeline model             | model pending    |
|      | per 6 cycles or more and a completion burst  |          |                                          |                            |                  |
|      | needs 3.75 ns per event.                     |          |                                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| S2   | After a fabric reset alone, a kernel that    | High     | Every allocated slot's generation        | reset_fab, launch protocol | Designed in.     |
|      | was running completes with the slot and      |          | advances by one, once, on a clear by     | model (seen to fail        | Launch protocol  |
|      | generation of a new launch in the same slot  |          | either reset alone. The generation       | without the fix)           | model passed.    |
|      | and retires it.                              |          | repeats after 16 uses of a slot, which   |                            | Bench run        |
|      |                                              |          | rule 6 of the Interface Specification,   |                            | pending          |
|      |                                              |          | section 7, covers.                       |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| S3   | A fabric reset between the two beats of a    | High     | The dispatch FIFO holds whole 512-bit    | reset_fab                  | Designed in.     |
|      | dispatch either hangs the dispatch port or   |          | dispatches. Its write pointer and        |                            | Bench run        |
|      | sends stale data.                            |          | contents are cleared only after the      |                            | pending          |
|      |                                              |          | ``clk_se`` side has stopped reading and  |                            |                  |
|      |                                              |          | acknowledged.                            |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| S4   | A fabric reset while the dispatcher is full  | High     | The formatter keeps the presented        | reset_fab                  | Designed in.     |
|      | deadlocks, because the acknowledge waits for |          | dispatch in its hold register, which the |                            | Bench run        |
|      | ``disp_ready`` and the dispatcher waits for  |          | handshake does not clear, and the        |                            | pending          |
|      | packets that the block no longer takes.      |          | acknowledge does not wait for            |                            |                  |
|      |                                              |          | ``disp_ready``.                          |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| S5   | A dispatch-side reset withdraws a pending    | High     | The AR register and the tag table are    | reset_se                   | Designed in.     |
|      | AXI read address and loses its tag.          |          | reset only by ``rst_fab_n``. Busy tags   |                            | Bench run        |
|      |                                              |          | become orphans, and their beats are      |                            | pending          |
|      |                                              |          | accepted and dropped.                    |                            |                  |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+
| S6   | A child whose registration was dropped still | High     | A parent-valid bit per ring entry,       | nested, launch protocol    | Designed in.     |
|      | decrements the parent slot that its packet   |          | cleared when the registration is         | model                      | Launch protocol  |
|      | names.                                       |          | dropped, so the child launches as a      |                            | model passed.    |
|      |                                              |          | root.                                    |                            | Bench run        |
|      |                                              |          |                                          |                            | pending          |
+------+----------------------------------------------+----------+------------------------------------------+----------------------------+------------------+

==================
2. Later changes
==================

Every later change to the architecture gets the same review before it is
designed in, and its cases are added to the table above.
