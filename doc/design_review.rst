========================
Gorgan-NOE design review
========================

1  Findings
===========

The plan was reviewed against the statement of work before any design work by reviewers who had no
part in it. They worked concrete cases through the plan and reported only faults that they could
show. Findings R1 to R13 come from that review. Findings S1 to S3 come from a second review, made in
the same way after the architecture had changed. Every finding is listed below with its failing
case, its severity, the fix and the test or run that covers it.

+------+------------------------------------+----------+--------------------------------+----------------------------+
| ID   | Failing case                       | Severity | Fix                            | Covering test or run       |
+======+====================================+==========+================================+============================+
| R1   | Word-paired passes needed 13       | serious  | Operand select works from      | Model with the same depth, |
|      | cycles from read to write-back,    |          | rd_out in the bank read cycle, | passes (model report, see  |
|      | against the limit of 11. Word B is |          | the halves are scheduled one   | runs/). Depth assertion in |
|      | read one cycle after word A, the   |          | cycle apart, and the corner    | the lane, on in every      |
|      | two butterflies work in two        |          | turn has one register. Every   | bench run, planned.        |
|      | halves, and the first plan added   |          | word has a depth of 10         |                            |
|      | an operand select stage and a      |          | (specification, section 5.1).  |                            |
|      | second switch register.            |          |                                |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R2   | In pass 21 both outputs of a pair  | serious  | In pass 21 lane i sends to i   | Model check that pass 21   |
|      | (words w and w+16) go to one lane. |          | XOR ((s div 2) mod 4), so the  | needs no queue, passes     |
|      | With the pass 7 rule, lane i       |          | outputs of a pair leave in     | (model report, see runs/). |
|      | sending to i XOR (s mod 4), the    |          | consecutive steps              | Switch assertion on in the |
|      | second output waited four steps,   |          | (specification, section 3.2).  | workload run, planned.     |
|      | which gave a depth of at least 15  |          |                                |                            |
|      | and needed a queue.                |          |                                |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R3   | The corner-turn passes overwrote   | serious  | Slot reuse. An arriving word   | Model assertion that no    |
|      | words before they were read. In    |          | is written into the slot that  | slot is written before it  |
|      | pass 7 a result for row address 2  |          | the receiving lane read at the | is read, passes (model     |
|      | reached lane 2 in cycle 9, and the |          | same step. The row layout and  | report, see runs/). The    |
|      | old word in that slot was read in  |          | the return layout follow from  | workload run, bit-exact    |
|      | cycle 10. In all, 1,024 of the     |          | the read orders and are        | against the model,         |
|      | 4,096 words were hit.              |          | tabulated (specification,      | planned.                   |
|      |                                    |          | section 4.1).                  |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R4   | A stall in pass 14 lost a kernel   | serious  | Two-word kernel skid register  | Corner-turn bench with     |
|      | word. The kernel banks cannot      |          | in the corner turn             | forced conflict flags in   |
|      | repeat the word in flight, and the |          | (specification, section 5.2).  | pass 14, checking the      |
|      | kernel read was held without a     |          |                                | kernel sequence, because   |
|      | skid register.                     |          |                                | the workload has no stall  |
|      |                                    |          |                                | in pass 14. Planned.       |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R5   | Output backpressure lost beats.    | serious  | Output buffer of 16 entries in | The backpressure run with  |
|      | About 12 unload beats are in       |          | the top. Unload reads are      | random and long            |
|      | flight when m_axis_tready falls,   |          | issued only against free       | m_axis_tready gaps,        |
|      | and the top had only its output    |          | entries (interface             | bit-exact against the      |
|      | registers.                         |          | specification, section 4.5).   | model. Planned.            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R6   | The ring-to-core toggle handshake  | serious  | Both ends are cleared while    | The ring_reset, core_reset |
|      | made a phantom or repeated access  |          | either reset is asserted, and  | and reset_both runs at 40  |
|      | when one domain alone was reset.   |          | each reset is synchronized     | ns, in mid-transfer, from  |
|      | The ring toggle was cleared        |          | into the other domain. Core    | a random start and in each |
|      | against the core's copy, or the    |          | accesses are refused while the | cycle of a transfer. No    |
|      | core's copy was cleared against a  |          | core is in reset. Minimum      | register may change        |
|      | pending request.                   |          | reset length of 40 ns, 4       | without an access.         |
|      |                                    |          | clk_ring cycles                | Planned.                   |
|      |                                    |          | (specification, section 9.3).  |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R7   | Round half to even needs the bits  | serious  | Revision A's noe_round takes   | ECO rehearsal on the       |
|      | below the kept LSB, which half up  |          | the full-width value of the    | placed lane, where the     |
|      | ignores. Synthesis could remove    |          | write-back stage, and its      | revision B patch must add  |
|      | them, and revision B would then    |          | instances are kept as          | no flop and stay under 500 |
|      | need new flops.                    |          | hierarchy (specification,      | cells. The halfround run   |
|      |                                    |          | section 6.3).                  | in both revisions.         |
|      |                                    |          |                                | Planned.                   |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R8   | The stall loop budget left out the | serious  | Rows for both added, flag      | Flat timing of the stall   |
|      | clock lead of the clock gates (46  |          | registers clocked early,       | loop after placement and   |
|      | to 73 ps) and OCV on clock paths   |          | corner turn and lane segments  | after routing, reported    |
|      | not in common (about 20 ps), which |          | tightened. Slack 163.8 ps      | per segment. Planned.      |
|      | left negative slack at the gate    |          | (specification, section 5.3).  |                            |
|      | enables.                           |          |                                |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R9   | A 2% IR share for the top did not  | serious  | M8 and M9 sized for the bank   | The IR check of signoff at |
|      | hold over the bank rows (about 2.6 |          | density, several straps per    | every level with 5 mW per  |
|      | W/mm2 over a lane's banks, 2 W/mm2 |          | bump, shares of 2.5% for the   | SRAM and the bump sources. |
|      | along the west and east edges). It |          | top and 0.5% for each          | Project script that adds   |
|      | had been scaled from a kit figure  |          | partition (specification,      | the top and partition      |
|      | of 2.7% at 1.6 W/mm2.              |          | section 12).                   | drops. Planned.            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R10  | A one-bit growth flag cannot       | minor    | Two-bit growth class per lane  | Model overflow assertion   |
|      | choose among shifts 0, 1 and 2,    |          | with thresholds 11,580 and     | on the fullscale vectors,  |
|      | because a stage can grow by 2.83.  |          | 23,160. Fixed shift of 1 in    | passes with a largest      |
|      | Pass 1 had no report.              |          | pass 1 (specification, section | component of 23,170 (model |
|      |                                    |          | 6.2).                          | report, see runs/). The    |
|      |                                    |          |                                | fullscale bench run,       |
|      |                                    |          |                                | planned.                   |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R11  | The kit's SRAM model ORs each      | minor    | The project's own bank model,  | Four-state reset           |
|      | write into the stored word, so a   |          | in which a write overwrites.   | simulation on that model,  |
|      | four-state simulation reads X      |          | The project's simulations and  | shown to fail once with    |
|      | after the first load.              |          | signoff use it.                | the kit's model. Planned.  |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R12  | Flop-to-flop crossings between     | minor    | Hold buffers at the partition  | Flat timing hold at FF.    |
|      | separately built clock trees fail  |          | inputs, counted in the cell    | Hold in signoff at every   |
|      | hold at FF by about 25 ps without  |          | estimates. Block-level hold    | level. Planned.            |
|      | delay.                             |          | closed with 6 ps of margin     |                            |
|      |                                    |          | (specification, section 10.2). |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| R13  | About 3,300 bank input pins fail   | minor    | Hold buffers counted, with     | Hold in signoff at FF at   |
|      | hold at FF against the 50 ps hold  |          | room in the bank access        | the lane and corner turn   |
|      | of the typical-only bank view.     |          | channels (specification,       | levels. Planned.           |
|      |                                    |          | section 11.2).                 |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| S1   | A ring access to a core register   | serious  | The ring node ends such an     | The core_reset run with    |
|      | is in flight when the core alone   |          | access with a refused reply    | the reset in each cycle of |
|      | is reset. The handshake is cleared |          | (interface specification,      | the handshake. Planned.    |
|      | and the access never gets a reply, |          | section 5).                    |                            |
|      | so the ring waits for ever.        |          |                                |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| S2   | The ring had no ready signals. A   | serious  | ring_in_ready and              | The ring_traffic,          |
|      | node could not hold off a word     |          | ring_out_ready. A word moves   | ring_reset and reset_both  |
|      | arriving while a core access was   |          | on valid and ready, the        | runs. Planned.             |
|      | pending, and could not refuse a    |          | serving node holds             |                            |
|      | word while in reset.               |          | ring_in_ready low until its    |                            |
|      |                                    |          | reply has left, and            |                            |
|      |                                    |          | ring_in_ready is 0 in reset    |                            |
|      |                                    |          | (interface specification,      |                            |
|      |                                    |          | section 3).                    |                            |
+------+------------------------------------+----------+--------------------------------+----------------------------+
| S3   | The M7 vias of the top's supply    | serious  | Reserved M7 track positions    | Project script that fails  |
|      | stacks can cover M7 tracks         |          | are fixed before the power     | on any M7 shape on a       |
|      | reserved for the HBM bus, and no   |          | grid, and M7 supply shapes are | reserved track. Not built  |
|      | check sees it.                     |          | placed only between them       | yet, and the top power     |
|      |                                    |          | (specification, section 12).   | grid is not built yet.     |
+------+------------------------------------+----------+--------------------------------+----------------------------+

The model's checks have run. Every bench run, flow run and sign-off check named in the table is
planned, because none has been made yet.
