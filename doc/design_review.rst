========================
Gorgan-NOE design review
========================

1  Findings
===========

The plan was reviewed against the statement of work before any design work by reviewers who had no
part in it. They worked concrete cases through the plan and reported only faults that they could
show. Findings R1 to R13 come from that review. Findings S1 to S3 come from a second reading of the
plan and the statement of work, in which nothing was run. Every finding is listed below with its failing
case, its severity, the fix and the test or run that covers it.

+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| ID   | Failing case                       | Severity | Fix                            | Covering test or run                   |
+======+====================================+==========+================================+========================================+
| R1   | Word-paired passes needed 13       | serious  | Operand select works from      | Model depth of 10 in every pass        |
|      | cycles from read to write-back,    |          | rd_out in the bank read cycle, | (runs/006_model_report.rst). Depth     |
|      | against the limit of 11. Word B is |          | the halves are scheduled one   | assertion in the lane, on in every run |
|      | read one cycle after word A, the   |          | cycle apart, and the corner    | of the three benches, which pass at    |
|      | two butterflies work in two        |          | turn has one register. Every   | commit 2add9c9.                        |
|      | halves, and the first plan added   |          | word has a depth of 10         |                                        |
|      | an operand select stage and a      |          | (specification, section 5.1).  |                                        |
|      | second switch register.            |          |                                |                                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R2   | In pass 21 both outputs of a pair  | serious  | In pass 21 lane i sends to i   | Model check that no two words meet and |
|      | (words w and w+16) go to one lane. |          | XOR ((s div 2) mod 4), so the  | that pass 21 needs no queue            |
|      | With the pass 7 rule, lane i       |          | outputs of a pair leave in     | (runs/006_model_report.rst). Collision |
|      | sending to i XOR (s mod 4), the    |          | consecutive steps              | assertion in the banyan, on in every   |
|      | second output waited four steps,   |          | (specification, section 3.2).  | bench run, which pass at commit        |
|      | which gave a depth of at least 15  |          |                                | 2add9c9.                               |
|      | and needed a queue.                |          |                                |                                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R3   | The corner-turn passes overwrote   | serious  | Slot reuse. An arriving word   | Model assertion that no slot is        |
|      | words before they were read. In    |          | is written into the slot that  | written before it is read              |
|      | pass 7 a result for row address 2  |          | the receiving lane read at the | (runs/006_model_report.rst). The       |
|      | reached lane 2 in cycle 9, and the |          | same step. The row layout and  | workload run, bit-exact against the    |
|      | old word in that slot was read in  |          | the return layout follow from  | model, passes at commit 2add9c9.       |
|      | cycle 10. In all, 1,024 of the     |          | the read orders and are        |                                        |
|      | 4,096 words were hit.              |          | tabulated (specification,      |                                        |
|      |                                    |          | section 4.1).                  |                                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R4   | A stall in pass 14 lost a kernel   | serious  | Two-word kernel skid register  | The workload has no stall, so the      |
|      | word. The kernel banks cannot      |          | in the corner turn             | corner turn's own bench forces         |
|      | repeat the word in flight, and the |          | (specification, section 5.2).  | conflict flags in passes 7, 14 and 21  |
|      | kernel read was held without a     |          |                                | and checks every kernel word and       |
|      | skid register.                     |          |                                | switch word; it passes on three seeds  |
|      |                                    |          |                                | at commit 2add9c9, and twelve broken   |
|      |                                    |          |                                | copies of the design fail it. The lane |
|      |                                    |          |                                | bench forces stalls in the lanes.      |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R5   | Output backpressure lost beats.    | serious  | Output buffer of 16 entries in | The backpressure run with random and   |
|      | About 12 unload beats are in       |          | the top. Unload reads are      | long m_axis_tready gaps, bit-exact     |
|      | flight when m_axis_tready falls,   |          | issued only against free       | against the model, passes at commit    |
|      | and the top had only its output    |          | entries (interface             | 2add9c9.                               |
|      | registers.                         |          | specification, section 4.5).   |                                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R6   | The ring-to-core toggle handshake  | serious  | Both ends are cleared while    | The ring_reset, core_reset and         |
|      | made a phantom or repeated access  |          | either reset is asserted, and  | reset_both runs (40 ns resets at 186   |
|      | when one domain alone was reset.   |          | each reset is synchronized     | points around ring accesses, from      |
|      | The ring toggle was cleared        |          | into the other domain. Core    | random starts, with a check that no    |
|      | against the core's copy, or the    |          | accesses are refused while the | register changes without an access)    |
|      | core's copy was cleared against a  |          | core is in reset. Minimum      | pass at commit 2add9c9.                |
|      | pending request.                   |          | reset length of 40 ns, 4       |                                        |
|      |                                    |          | clk_ring cycles                |                                        |
|      |                                    |          | (specification, section 9.3).  |                                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R7   | Round half to even needs the bits  | serious  | Revision A's noe_round takes   | noe_round instances kept as hierarchy  |
|      | below the kept LSB, which half up  |          | the full-width value of the    | with the 33-bit input (lane synthesis, |
|      | ignores. Synthesis could remove    |          | write-back stage, and its      | runs/002). The halfround run passes in |
|      | them, and revision B would then    |          | instances are kept as          | revision A at commit 2add9c9. ECO      |
|      | need new flops.                    |          | hierarchy (specification,      | rehearsal and revision B runs not made |
|      |                                    |          | section 6.3).                  | yet.                                   |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R8   | The stall loop budget left out the | serious  | Rows for both added, flag      | Flat timing of the loop with the       |
|      | clock lead of the clock gates (46  |          | registers clocked early,       | routed partitions and the top after    |
|      | to 73 ps) and OCV on clock paths   |          | corner turn and lane segments  | its tree (top wires estimated): worst  |
|      | not in common (about 20 ps), which |          | tightened. Slack 83.8 ps       | derated slack +194.2 ps, lane 0 to     |
|      | left negative slack at the gate    |          | (specification, section 5.3).  | lane 2 (runs/010). The early flag      |
|      | enables.                           |          |                                | clock measures 43.3 ps of 60           |
|      |                                    |          |                                | (runs/008). Flat timing on routed data |
|      |                                    |          |                                | of every level is open.                |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R9   | A 2% IR share for the top did not  | serious  | M8 and M9 sized for the bank   | Placement estimate with 5 mW per bank: |
|      | hold over the bank rows (about 2.6 |          | density, several straps per    | lane 0.24%, corner turn 0.48% against  |
|      | W/mm2 over a lane's banks, 2 W/mm2 |          | bump, shares of 2.5% for the   | 0.5% (runs/009). Sign-off on the       |
|      | along the west and east edges). It |          | top and 0.5% for each          | routed partitions: lane pass, corner   |
|      | had been scaled from a kit figure  |          | partition (specification,      | turn 0.78% (open, runs/010). The top's |
|      | of 2.7% at 1.6 W/mm2.              |          | section 12).                   | drop is not measured.                  |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R10  | A one-bit growth flag cannot       | minor    | Two-bit growth class per lane  | Model overflow assertion on the        |
|      | choose among shifts 0, 1 and 2,    |          | with thresholds 11,580 and     | fullscale vectors, largest component   |
|      | because a stage can grow by 2.83.  |          | 23,160. Fixed shift of 1 in    | 23,170 (runs/006_model_report.rst).    |
|      | Pass 1 had no report.              |          | pass 1 (specification, section | The fullscale and thresholds runs pass |
|      |                                    |          | 6.2).                          | at commit 2add9c9.                     |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R11  | The kit's SRAM model ORs each      | minor    | The project's own bank model,  | The project's own bank model serves    |
|      | write into the stored word, so a   |          | in which a write overwrites.   | every simulation and signoff. The      |
|      | four-state simulation reads X      |          | The project's simulations and  | four-state reset simulation on it      |
|      | after the first load.              |          | signoff use it.                | passes in CI (checks/reset_x), and     |
|      |                                    |          |                                | fails on both planted faults.          |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R12  | Flop-to-flop crossings between     | minor    | Hold buffers at the partition  | Partition hold at FF after routing:    |
|      | separately built clock trees fail  |          | inputs, counted in the cell    | lane met, corner turn -14.7 ps on 23   |
|      | hold at FF by about 25 ps without  |          | estimates. Block-level hold    | scan inputs (runs/010). Flat hold at   |
|      | delay.                             |          | closed with 6 ps of margin     | the crossings needs the routed top,    |
|      |                                    |          | (specification, section 10.2). | which is open.                         |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| R13  | About 3,300 bank input pins fail   | minor    | Hold buffers counted, with     | Hold repair after the trees met the    |
|      | hold at FF against the 50 ps hold  |          | room in the bank access        | bank inputs in both partitions         |
|      | of the typical-only bank view.     |          | channels (specification,       | (runs/010); the corner turn needed     |
|      |                                    |          | section 11.2).                 | 3,915 buffers, most for its late bank  |
|      |                                    |          |                                | clocks (runs/008).                     |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| S1   | A ring access to a core register   | serious  | The ring node ends such an     | The core_reset run applies a core      |
|      | is in flight when the core alone   |          | access with a refused reply    | reset at 186 points around ring        |
|      | is reset. The handshake is cleared |          | (interface specification,      | accesses and checks that each access   |
|      | and the access never gets a reply, |          | section 5).                    | ends done or refused; it passes at     |
|      | so the ring waits for ever.        |          |                                | commit 2add9c9.                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| S2   | The ring had no ready signals. A   | serious  | ring_in_ready and              | The ring_traffic, ring_reset and       |
|      | node could not hold off a word     |          | ring_out_ready. A word moves   | reset_both runs pass at commit         |
|      | arriving while a core access was   |          | on valid and ready, the        | 2add9c9.                               |
|      | pending, and could not refuse a    |          | serving node holds             |                                        |
|      | word while in reset.               |          | ring_in_ready low until its    |                                        |
|      |                                    |          | reply has left, and            |                                        |
|      |                                    |          | ring_in_ready is 0 in reset    |                                        |
|      |                                    |          | (interface specification,      |                                        |
|      |                                    |          | section 3).                    |                                        |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+
| S3   | The M7 vias of the top's supply    | serious  | Reserved M7 track positions    | The floorplan check fails on any M7    |
|      | stacks can cover M7 tracks         |          | are fixed before the power     | shape of the top on a reserved track   |
|      | reserved for the HBM bus, and no   |          | grid, and M7 supply shapes are | and on a band without blockage, and    |
|      | check sees it.                     |          | placed only between them       | fails on a planted strap. The top's    |
|      |                                    |          | (specification, section 12).   | grid after its tree has none           |
|      |                                    |          |                                | (runs/010); the routed top is open.    |
+------+------------------------------------+----------+--------------------------------+----------------------------------------+

The model's checks, the three benches, the partitions' clock trees, routing and sign-off runs, the
IR estimate and the M7 track check have run. Flat timing on routed data of every level, the routed
top and the revision B change have not, and those rows say so.

2  Changes to the Plan
======================

Two budgets of the plan were changed after the first placement of the corner turn, which missed
by 106.2 ps (run record 004). They are listed below with the measurement that called for them. The
plan's reviewers have not seen these changes.

+--------------------------------+-------------------------------------+--------------------------------+
| Budget                         | Measurement                         | Change                         |
+================================+=====================================+================================+
| Result crossing, lanes to the  | Route decode and both banyan levels | 20% of the period to the lane, |
| corner turn (40% each side)    | took 360 to 390 ps of the corner    | 60% to the corner turn         |
|                                | turn's 355.5 ps. The lane drives    | (specification, section 10.2). |
|                                | the results from its result         |                                |
|                                | register in about 100 ps.           |                                |
+--------------------------------+-------------------------------------+--------------------------------+
| Stall loop, corner turn        | 214 ps, because the OR output       | 230 ps. The loop's slack falls |
| segment (150 ps)               | crosses the 117 um partition to the | from 163.8 to 83.8 ps          |
|                                | stall pins on both edges.           | (specification, section 5.3).  |
+--------------------------------+-------------------------------------+--------------------------------+


3  Review of the Plan Changes
=============================

The budget and limit changes made after the plan's review were reviewed again by a reviewer who had
no part in them and was given only the statement of work and the specification. The reviewer worked
concrete cases through the result crossing's split, the stall-loop table, the ring's ready signals,
the stream buffer, the IR split and the limit changes (outline bound, floorplan tolerances, revision
B limits, the ECO's starting lane), and reported the findings below. The reviewer found consistent:
the crossing split (177.8 + 177.8 + 533.3 ps), the stall-loop sum (805 ps, 83.8 ps left), the ring's
reset and ready sequences, the stream buffer's 15 entries against at most 9 beats in flight, and the
outline sums.

+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| ID     | Failing case                         | Severity   | Fix                              | Covering test or run                     |
+========+======================================+============+==================================+==========================================+
| R3-1   | The stall-loop table has +83.8 ps of | serious    | The table is re-derived from the | Flat timing's stall-loop report on every |
|        | slack, but its segments were set on  |            | segments measured on the routed  | routed build, and the stall-loop run     |
|        | the first floorplan (the lane's      |            | levels, or the segments are      | record.                                  |
|        | datapath band was 65 um and is now   |            | closed to it (open).             |                                          |
|        | 105 um) and on the corner turn's     |            |                                  |                                          |
|        | first placement; the only routed     |            |                                  |                                          |
|        | measurement fails two segments.      |            |                                  |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-2   | The lane's flag register is clocked  | minor      | Open. The lane's budget and the  | Lane sign-off of stall to the flag       |
|        | 60 ps early, but its input budget    |            | table must name the same lead.   | register.                                |
|        | charges only the 50 ps gate lead, so |            |                                  |                                          |
|        | a 325 ps stall-to-flag path meets    |            |                                  |                                          |
|        | the table and fails the lane check   |            |                                  |                                          |
|        | by 5 ps.                             |            |                                  |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-3   | Nothing bounds the spread of clock   | minor      | Open. Flat timing reports the    | Flat timing's insertion report.          |
|        | insertion between lanes, which the   |            | spread without a limit.          |                                          |
|        | table takes as at most 50 ps. Lanes  |            |                                  |                                          |
|        | 0 and 2 134 ps later than 1 and 3    |            |                                  |                                          |
|        | give -0.2 ps.                        |            |                                  |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-4   | The IR table held 0.5% for a         | minor      | The limits now hold 1.0% for a   | Sign-off's ir at each partition, and     |
|        | partition while the top's check      |            | partition and 2.0% for the top   | checks/ir_top on the routed top.         |
|        | summed 1.85% with 1.25% at the top,  |            | (specification, section 12), and |                                          |
|        | so a partition's own 0.60% broke its |            | the partitions' own drops (0.60% |                                          |
|        | share while the row read pass.       |            | and 0.79%) pass.                 |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-5   | The M6 strap between a top M7 via    | minor      | Open. With today's figures the   | checks/ir_top on the routed top.         |
|        | and a partition's pins is counted in |            | sum is 2.00%, so the gap is in   |                                          |
|        | neither share. At both shares in     |            | the budget, not the design.      |                                          |
|        | full that is 2.0 + 1.0 + 0.06 =      |            |                                  |                                          |
|        | 3.06%.                               |            |                                  |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-6   | The top's check draws a partition's  | minor      | Open.                            | None yet. A top drop run with each       |
|        | current evenly through its vias,     |            |                                  | partition's current map would cover it.  |
|        | while the lane's banks draw 20 mW in |            |                                  |                                          |
|        | a third of its area, so the via      |            |                                  |                                          |
|        | current at the die's east and west   |            |                                  |                                          |
|        | edges is understated about three     |            |                                  |                                          |
|        | times.                               |            |                                  |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-7   | The corner turn used 49.8% of its    | serious    | The check now holds 2 points,    | The floorplan check on the routed corner |
|        | core against its 46% target and      |            | and the routed corner turn's     | turn, and flow/lib/cell_census.py (run   |
|        | passed only through the floorplan    |            | 48.9% is a pending row. Most of  | record 016).                             |
|        | check's 4-point tolerance.           |            | the added cells are hold buffers |                                          |
|        |                                      |            | at its inputs (4,473 of 17,099). |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-8   | The corner turn's row gives 49.8%,   | minor      | Open. The table is to be taken   | The floorplan check on the routed corner |
|        | but 13,660 um2 over 115.9 x 239.9 um |            | from the floorplan check's       | turn.                                    |
|        | is 49.1%.                            |            | figures.                         |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-9   | A 2% aspect tolerance accepts a      | minor      | The check now holds the height   | The floorplan check's planted outline    |
|        | 1.96:1 outline.                      |            | within one 0.048 um grid step of | (make checks-floorplan).                 |
|        |                                      |            | half the width, and fails on a   |                                          |
|        |                                      |            | planted 2.037:1 outline.         |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-10  | The reserved M7 tracks were counted  | minor      | Section 11.4 now counts the      | The M7 reserved track check on the       |
|        | on a 480 um die: 2,500 of 7,500.     |            | 541.104 um die: 2,816 of 8,454   | routed top.                              |
|        |                                      |            | tracks in 176 bands, a third by  |                                          |
|        |                                      |            | construction.                    |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-11  | No check measures the 500-cell bound | serious    | The revision B configurations    | Sign-off's frozen and goals items of     |
|        | or the frozen tree, corner turn, top |            | take a [frozen] table and a goal | noe_lane_half_even and                   |
|        | and pins of revision B, and the      |            | on cells added plus moved, and   | noe_top_half_even.                       |
|        | repair after routing would change    |            | the ECO runs no repair round     |                                          |
|        | the frozen tree.                     |            | (open).                          |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+
| R3-12  | A revision A lane that fails port    | serious    | The ECO starts from a revision A | The ECO rehearsal and the revision B     |
|        | skew leaves revision B no legal fix, |            | lane whose tree passes sign-     | sign-off.                                |
|        | since its tree is frozen.            |            | off's clocks item (open).        |                                          |
+--------+--------------------------------------+------------+----------------------------------+------------------------------------------+


4  Status of the Review's Findings
==================================

The findings of section 3 whose fix reads "open" stand as follows, from the run records named.
Nothing here was reviewed again; each line says what a run measured.

======  ==============================================================================  ==============
ID      Status                                                                          Run
======  ==============================================================================  ==============
R3-1    The table was derived again from the partitions' SDC budgets, with the flag     run records
        register's early clock inside the lane's row, and the top sets its partition    019, 020,
        clocks against the pin budgets. On the routed levels every row passes (the      021 and 022
        corner turn's conflict pins 55 ps against 100, the loop +161.0 ps derated in
        run record 020; 81 ps and +140.8 ps on the top of run record 022, after
        104 ps in run record 021).
R3-2    The lane's row holds the flag register's early clock; its conflict pin          run record 020
        read 58 ps against 80 on the routed levels.
R3-3    The channel rows hold the offset between the partitions' mean clocks, which     run record 020
        the top sets on purpose, and the flat check judges each pin against its
        budget; no limit on the lanes' spread of insertion stands apart from that.
R3-5    Open. The own drop check's sum is at most 2.31% against 3.0%, so the strap's    run record 020
        0.06% fits; neither analysis counts it.
R3-6    Open. No top drop run with each partition's current map has been made.          none
R3-7    Open. The routed corner turn uses 48.1% against 46% +- 2 with 1,235 hold        run record 019
        buffers at the 6 ps margin; it is a pending row.
R3-11   Closed. The revision B lane's sign-off checks its [frozen] table and the        run record 020
        500-cell goal: 177 cells added or moved, SIGNOFF PASS in its release run; the
        ECO runs no repair round that touches a clock cell.
R3-12   Closed. The revision A lane that the ECO starts from passes port skew (42.3 ps  run records
        against 44.4) and its revision B passes sign-off.                               019 and 020
======  ==============================================================================  ==============

