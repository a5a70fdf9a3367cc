Clock balance of the partitions: banks, free-running registers, leaf buffers and clock gates
=============================================================================================

1 Causes, read on the build of run record 016
---------------------------------------------

The figures below are clock arrivals at SS on the routed databases of run
record 016, with sign-off's parasitics (latest rising arrival at the clock
pins, the port's driving cell included), and counts of that build's cells.

=====================================  ================  ================
Clock pins (mean, ps)                  Lane              Corner turn
=====================================  ================  ================
Clock gates                            185.8 (81)        209.8 (30)
Gated registers                        277.2 (2,419)     311.3 (1,808)
Free-running registers                 321.4 (49)        337.4 (49)
Banks                                  402.8 (4)         438.8 (8)
=====================================  ================  ================

- Banks. Each bank took its clock from the nearest free-running register
  leaf through one to four BUFx6f repeaters, and came 126 to 128 ps after
  the registers' mean. The bank inputs need 50 ps of hold at FF, so that
  lateness was paid in hold buffers: of the corner turn's 4,473 hold
  buffers, 2,816 lay in the fan-in cones of bank inputs (up to 12 cells
  back), and 1,101 of the lane's 3,618.
- Free-running registers. The bank chains hung on the free-running leaf
  nets with stubs of 44 to 100 um, which made those nets slow (up to 104
  ps of slew at the lane's bank buffers, 77 ps at load_word[0]) and their
  registers late. Most of the lane's port registers are free-running.
- Leaf buffers after routing. eco_repair.tcl gave registers 30 um or more
  from their tree driver a BUFx6f of their own, fed from the same net: one
  stage more. load_word[5] came 67 ps after the mean through
  far_leaf_buffer7 (56 ps of delay from its input pin).
- Clock gates. The stall reaches about 80 gate enables in each lane. The
  RVT gate's enable setup at SS is 64 ps at the lane's slews (37 ps for
  its SLVT twin); the lane missed by 21.8 ps on 65 such paths.

2 Changes
---------

- cts_finish.tcl: the free-running registers' delay chain loses buffers
  while those registers come more than half a buffer delay after the gated
  ones (placement estimate); each bank's chain starts beside the driver of
  the tree net whose arrival and distance give the bank the registers'
  mean arrival.
- eco_repair.tcl: a far register's leaf buffer is fed from the net ahead
  of its old driver, in that driver's place; the constraints are read
  again on the extracted tree, so that port budgets count from the mean
  arrival as sign-off counts them; in the first round, the free-running
  registers' delay chain is trimmed after the swap.
- vt_eco.tcl: a clock gate at the end of a failing path may take its SLVT
  twin, and then every gate of the level takes it.
- flow.mk: the swap and the repair rounds are a stage of their own on the
  routed database (5_3_fillcell.odb), so that a change to them does not
  route the level again.

3 Trials that were stopped
--------------------------

- Bank chains moved up the tree one level at a time, the chain's first
  buffer left where it was. The banks reached the mean (lane 309 to 314
  ps, corner turn 331 to 350 ps against 310 and 336 ps, placement
  estimate), but the stubs of up to 100 um on the trunk made the
  free-running registers late: the corner turn's from 347.7 to 385.2 ps,
  the lane's conflict flag's leaf from 314.7 to 397.2 ps. Stopped at the
  tree stage.
- The first routed run of the gate swap swapped no gate: the swap looked
  for the enable at the end of the path's pin list, which runs from the
  endpoint back. Found by reading the failing paths; fixed by the pin's
  name.
- With the swap working, the ECO sessions still timed the port budgets
  from 5_route.sdc, whose reference pins the tree stage chose: the corner
  turn's second round read +5.3 ps where sign-off read -1.5 ps at
  lane_result_data[422] and -0.4 ps at scan_out[7].
- The gates' swap moved the gated registers about 20 ps earlier, and the
  lane's free-running port registers then came 53.1 ps after the mean (38
  of 368 port registers over; sign-off timing group on that database).

4 Results
---------

RESULTS
