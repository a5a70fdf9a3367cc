Repair after routing, far clock sinks and the top's drop at the partition pins
==============================================================================

1 What run record 012 left
--------------------------

Every level was routed with no router violation, and the only repair after
detailed routing was the swap to SLVT cells. Sign-off still read slew misses
on long nets (corner turn 623 ps, top 415 ps against 320 ps), hold misses at
FF (corner turn -14.7 ps on 23 scan inputs, top -27.6 ps on 230 endpoints of
the corner turn to lane crossing), clock slew of 120 ps at the lane's reset_q
and 158 ps at the corner turn's lane_write_valid registers against 60 ps, and
the top's drop at 4.05% against its 2.5% share.

2 ECO round on the routed database
----------------------------------

flow/lib/eco_repair.tcl is now the last part of the route stage of every
level (specification section 11.5). It reads 5_route_vt.odb, the database
that the swap wrote, and the wires that the swap's first session extracted.
It never extracts: the first version did, and its detailed routing began
with several hundred thousand markers because extraction drops the router's
patches.

The faults met on the way, each in a run of its own:

- tee's command takes one argument; ``tee -variable v detailed_route ...``
  parsed the router's options as its own (STA-0562).
- The lane's incremental global route ended over capacity (GRT-0116) with
  every other net already routed. The round now allows congestion there and
  leaves it to detailed routing, which ended with 0 markers.
- On the corner turn, detailed routing stopped in its second iteration on a
  D pin that had lost its access point (DRT-1231), on a net that the round
  had not touched. The round now takes that net's wires off and routes again,
  at most eight times; the retry worked once, but the second routing then
  stayed at 223 markers for 61 iterations.
- Those 223 markers were metal spacing, nearly all between the supply rails
  and nets of the tree that carry its non-default rule (double spacing).
  Detailed routing of the unchanged corner turn in a session of its own
  found 173 markers in its first iteration and still 173 after its second;
  with the rule taken off the tree's nets, its first iteration found 0. The round now takes the rule off before it routes; the
  technology's own rules, which sign-off's routing check applies, still hold.
  With that, the corner turn routed with 0 markers and no DRT-1231.
- The resizer judged the nets it changed as having no wire at all
  (EST-0027), since only the SPEF was read: setup repair printed -17.1 ps on
  the corner turn, and the final report read -169.6 ps. The session now sets
  placement estimates first and reads the extracted wires over them, so that
  every net is timed on its extracted wires until repair changes it
  (estimating after an edit stops with EST-0104, so the leaf buffers below
  come first).
- With that, the corner turn's final report still read -159.1 ps against
  -119.6 ps before the round. The worst path's 71 um net (place4803, 490 ps
  of slew at its far load) had been moved by a pin swap to the slower input
  of a NOR2 (_13723_), judged on the placement estimate of the swapped net.
  Setup repair now sizes only.

3 Registers far from their clock driver
---------------------------------------

The lane's reset_q (clock slew 120 ps) sat in a leaf cluster of six
registers and a dummy load spread over 80 x 49 um; the corner turn's
lane_write_valid registers (158 ps) sat on a net at the second level of the
tree, which also feeds tree buffers, 50 to 65 um from its driver. A first
attempt hung such registers on the nearest leaf net behind the same gate,
which lay 40 um off in the lane, and was dropped. The round now gives the
registers of one clock net that lie more than 30 um from its driver, and
within 15 um of each other, a BUFx6f leaf buffer at their centre (10 in the
lane, 10 in the corner turn, 17 at the top). The conflict flag register,
which taps the tree early on purpose, is left alone.

4 Results
---------

The round ran on each level's routed database of run record 012, with the
flow of commit 110b63c (in this build folder in an experiment folder of its
own, at 5 threads, and taken over into the build with its stamp; a clean
``make signoff`` runs it inside the route stage at 8 threads). Detailed
routing ended with 0 markers at every level.

==================================  =====================  =====================
Lane                                Run record 012         This run
==================================  =====================  =====================
Leaf buffers, hold buffers, sized   none                   10, 161, 7
Cells, routed                       51,250                 51,430
Final report, setup WNS / TNS       -29.7 ps / -228.5 ps   -29.5 ps / -232.4 ps
Sign-off setup at SS                -35.4 ps (24)          -35.5 ps (25)
Sign-off hold at FF                 met                    met (+0.9 ps)
Clock slew at TT (limit 60 ps)      120.1 ps at 9 pins     42.7 ps, pass
Port skew at SS (limit 44.4 ps)     52.2 ps at 4           65.5 ps at 10
==================================  =====================  =====================

==================================  =====================  =====================
Corner turn                         Run record 012         This run
==================================  =====================  =====================
Leaf buffers, slew buffers, hold    none                   10, 26, 9
buffers
Cells sized                         none                   31
Cells, routed                       19,632                 19,852
Final report, setup WNS / TNS       -119.6 ps / -754.6 ps  -69.2 ps / -466.8 ps
Sign-off setup at SS                -120.3 ps (39)         -72.0 ps (51)
Sign-off hold at FF                 -14.7 ps (23)          -6.9 ps (2)
Slew at SS (limit 320 ps)           623 ps at 33 pins      516 ps at 7 pins
Clock slew at TT (limit 60 ps)      157.7 ps at 48 pins    115.9 ps at 10 pins
Port skew at SS (limit 44.4 ps)     84.1 ps at 134         85.1 ps at 144
==================================  =====================  =====================

The lane's clock slew now passes, but its port skew is worse: the leaf
buffers clock write_select and its neighbours up to 65 ps after the mean
arrival that the port budgets count from. A leaf buffer adds one stage to
registers that the tree had put a stage higher; registers on port paths
would need the buffer sized or the registers hung lower instead. The
corner turn's remaining slew is on the result crossing's long nets
(place5342, wire4187), which slew repair on the extracted wires did not
buffer; why it left them was not traced. Its remaining clock slew is at the
load registers of lane 0 (g_load[0].load_group[20]), which the round did not
move, so they lie within 30 um of their driver; not traced further.

==================================  =====================  =====================
Top                                 Run record 012         This run
==================================  =====================  =====================
Leaf buffers, slew buffers, hold    none                   17, 5, 392
buffers
Cells sized                         none                   35
Cells, routed                       22,272                 23,274
Final report, setup WNS / TNS       -126.7 ps / -3.5 ns    -125.6 ps / -2.5 ns
Sign-off setup at SS                -128.4 ps (93)         -126.3 ps (36)
Sign-off hold at FF                 -27.6 ps (230)         -0.3 ps (1)
Slew at SS (limit 320 ps)           414.9 ps at 11 pins    354.8 ps at 3 pins
Clock slew at TT (limit 60 ps)      60.6 ps at 1 pin       pass
Port skew at SS (limit 44.4 ps)     67.0 ps at 36          79.4 ps at 32
==================================  =====================  =====================

The top's round read the partitions' views written from their repaired
databases. Its hold repair found 564 endpoints under the margin and
inserted 392 buffers, and the corner turn to lane crossing now meets hold at FF in
sign-off and in flat timing (+2.0 ps, was -43.9 ps). The worst setup path is
still m_axis_tready to the stream buffer's gate enables (RTL). The port skew
of the sequencer's registers grew by 12 ps.

The whole sign-off runs (``--record``) end in ``SIGNOFF OPEN`` at every level:
lane 24 passed (open: ir, slack, clocks), corner turn 23 passed (open: ir,
slack, clocks, electrical), top 24 passed (open: ir, slack, clocks, electrical, levels). Excerpts:
runs/reports/signoff_*.txt.

Own checks on these databases (make checks-scan, checks-floorplan,
checks-reset, checks-flat and checks-ir-top; the placement IR estimate was
not run again, since placement did not change): scan shift passes on all three
levels with the planted fault caught, the floorplan checks pass at every
level (SLVT 15.5% / 7.1% / 1.8%) and catch the planted M7 shape, the
four-state reset simulation passes, and flat timing fails on setup -159.1 ps
at SS (m_axis_tready to the gate enables) and on the stall loop's two
segments (117.6 ps against 80 ps, and the flag clock's lead of 146.7 ps
against 40 ps), with the loop's slack at +157.5 ps and hold met at FF
(runs/reports/flat_timing_final.txt, floorplan_route.txt,
scan_shift_*_route.txt).

5 The top's hold buffers
------------------------

Run record 012 left 7,779 hold buffers of the top's tree stage untraced. The
stream buffer's input registers (u_stream_in.load_data) are clocked 72 ps
after the register that the port budgets count from at FF on the routed
top (524.0 ps against 452.2 ps, with the budget's mean at 485.0 ps), inside
the 5% port skew bound, and the input budget's minimum delay is 0. Each of
the 256 data bits and their scan inputs therefore needs about 110 ps of path
delay at FF, and the tree stage, on placement estimates, saw up to 119 ps of
hold miss at 5,523 endpoints. After routing, load_data[123] still has 39 ps
of hold slack with its buffers (about 127 ps of them); without them it would
miss. The buffers follow from the budget and the tree's skew, not from a
fault of the flow. Fewer would need the stream registers clocked at the
budget's reference.

6 The top's drop at the partition pins
--------------------------------------

Sign-off's ir at the top lists each partition as one node near its centre
(u_lane2 at (101.088, 85.983) um on M1), at which it read 28.3 mV (4.05%),
while the top's own cells beside that lane read at most 2.7 mV. The
partitions' current enters through the M7-to-M6 vias on their M6 pins: 336
to 450 per partition and supply in this top. The project's own check
(checks/ir_top) puts a sink cell on each such via, draws an equal share of
the partition's power from each (the partitions' own sign-off power), gives
the top's cells their sign-off power, feeds the grid at the bump points of
signoff/noe_top.power.toml, and adds each partition's own sign-off drop.

On the routed top of this run (checks/ir_top, runs/reports/ir_top_route.txt),
with the power of this run's sign-off (partitions 55.36 mW for each lane and
74.28 mW for the corner turn, the top's 23,274 cells 3.20 mW):

==========================  ==============  ==============  =====================
Point                       VDD             VSS             Limit
==========================  ==============  ==============  =====================
Top's own cells             1.51%           1.36%           2.5%
Top at lane pins            0.72 to 1.25%   0.46 to 0.48%   2.5%
Top at corner turn pins     0.74%           0.54%           2.5%
Worst sum with own drop     1.85% (lane 0)  1.33%           3.0%
==========================  ==============  ==============  =====================

Sign-off's own run of the same top reads 4.05% on VDD (28.4 mV at
u_lane2) and 3.71% on VSS (at u_lane1), at the partition nodes.

The top's ir item stays open in signoff/pending with a reason starting
'tool:', and this check stands in for it. Its negative run, with ten times
the partitions' power, fails on every item.

7 Pictures
----------

runs/images/noe_lane_route.png, noe_corner_turn_route.png and
noe_top_route.png are drawn from the repaired final databases of this run by
``make pictures-route`` (flow/lib/placement_picture.py).
