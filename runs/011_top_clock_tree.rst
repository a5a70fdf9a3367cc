Top clock tree, strip routing and two corner-turn trials
========================================================

1 Top clock tree
----------------

The top's first tree (run record 010) needed 12,414 hold buffers, and its
global routing then stopped in the 16 um strip. The cause was read from a
run of the tree stage with the repair left out, on the placement of commit
29c14fb and the routed partitions' views, at SS and FF with placement
parasitics.

- The tree builder balanced each partition's clock pin by the latest sink of
  its view (max_clock_tree_path: 503 ps in the corner turn, 313 ps in the
  lane). The crossings start and end at the partitions' port registers,
  which are clocked earlier, so the stream buffer captured the corner turn's
  unload data 174 ps too early for hold (3,237 endpoints).
- The scan chains, stitched by location before the tree, passed between the
  stream buffer's fifteen gated branches at almost every step. Those branches
  part near the root, so the 5% derate of both clock paths took up to 85 ps
  from each scan hold check (2,830 scan inputs of the stream buffer alone).

Two steps were added between the tree and its repair (flow/noe_top/
cts_partition_clocks.tcl, cts_scan_order.tcl). Each partition's pin gets a
chain of tree buffers, with delays chosen from the worst slack of every class
of crossing so as to maximize the least of the hold slacks and the setup
slacks less 50 ps. The chains are then stitched again in the order of a walk
down the clock tree. The table below lists the classes that bound the choice,
as the step logged them before and after the chains in its first run (slack
in ps, setup at SS, hold at SS and FF).

============================  ======================  ======================
Crossing                      Before                  After
============================  ======================  ======================
Corner turn to top registers  309.4 / -174.0 / -111.0  135.3 / -21.8 / -17.5
Top registers to corner turn  85.6 / 311.6 / 123.9     237.8 / 137.5 / 20.6
Corner turn to lane 0         336.7 / 117.1 / -1.2     162.6 / 269.3 / 89.6
Top registers to lane 1       -16.0 / 413.5 / 232.9    42.4 / 346.9 / 192.7
Top registers to lane 3       5.9 / 388.4 / 219.0      34.8 / 355.2 / 200.1
============================  ======================  ======================

In that run the chains delayed the corner turn's pin by 167.1 ps (10
buffers), lane 1's by 66.1 ps (4) and lane 3's by 33.5 ps (2). The run that
was routed, with lane 0's pin re-hung as described below, chose 167.1 ps
(10), 82.6 ps (5) and 33.5 ps (2), and its repair inserted 1,634 hold
buffers. Before repair, the hold endpoints
fell from 7,084 (worst -174.0 ps, total -323.4 ns) to 290 (worst -90.2 ps,
total -15.4 ns). What is left is mostly the stream input ports, whose
delay counts from the mean register arrival while the input registers sit
on later branches. The repair then inserted 1,637 hold buffers instead of
12,414.

The first global route of this tree showed one more fault. The tree builder
had clustered lane 0's pin with sinks east of the corner turn, and the corner
turn's full height leaves no way across but the strip. Routed, that branch
reached the pin 493 ps late (slew 1,486 ps), and hold on the kernel crossing
into lane 0 read -313.5 ps. A pin whose driver lies beyond another partition
is now taken over by the latest tree net on its own side that is not later
than its old driver (lane 0: delaynet_54_clk_core, 444.3 ps against 462.4 ps).

2 Top global routing
--------------------

Global routing of the top ends over capacity in the strip, by one or two
horizontal tracks in 43 to 74 gcells where the stream traffic meets the
corner turn's pin span (x = 190 to 206 um and 287 to 304 um). The strip holds
both 256-bit streams and the stream buffer's 3,840 flops under a 16 um
height, and the derived outline of specification section 11.1 gives it no
more. Global routing is therefore allowed to finish with that overflow
(flow/noe_top/global_route.tcl), and detailed routing is left to resolve it.
Three more faults showed on the way.

- An incremental route that ends over capacity leaves no routes behind:
  the estimate that follows stops with ``EST-0005 Run global_route before
  estimating parasitics``. The script then routes the whole design again
  (about 5 minutes at first, 21 minutes after the repair's 182 buffers).
- Timing repair on global-route wires spent 40 minutes on the stream
  buffer's clock-gate enables (about -280 ps), which no sizing reaches,
  while the tree stage had already repaired hold. Only repair_design runs
  after global routing now. Without it, a net from a placement buffer east
  of the corner turn to lane 1's status pin read 889 ps of wire (slew
  2,657 ps) and setup -827.9 ps; with it, global routing reads -315.7 ps
  (TNS -18.1 ns).
- Placement repair put the drivers of four sequencing nets (pass_shift and
  pass_index to lanes 1 and 3) in the west channel. The corner turn blocks
  every horizontal layer of the top, so the full reroute after the repair
  ran those nets straight over it, through gcells without capacity (867 of
  the 940 overflowing gcells of that route; the strip held 60). The
  placement estimate does not see that a lane on the other side of the
  corner turn is reached only through the strip.

Detailed routing then ran six iterations (16,608, 2,883, 1,950, 327 and
321 violations after iterations 0, 1, 2, 4 and 5; 47 minutes on 8 threads)
and ended with 321 violations, 319 of them over the corner turn: 264 shorts,
mostly on those four nets (net2006, net2018, net2016 and net1972) and on
the supply straps they cross. The first run of the same database with the
default 64 iterations held 306 and 304 violations after iterations 3 and 4,
at about 3 minutes an iteration, so the stop at six (DETAILED_ROUTE_END_ITERATION)
loses nothing that the router would have mended.

The finish stage stopped once in its drop analysis on M8 and M9, which the
platform leaves without resistance (PSM-0021); flow/lib/final_connect.tcl
now gives them the extraction rules' sheet values. The flow's final report
on extracted wires reads setup -280.7 ps (TNS -15.9 ns).

A sign-off run of the routed top without bench, coverage, mutants, gatesim,
equiv, power, ir, drc and lvs (about 3 minutes; the function checks of the
top run in CI) gave the figures below, and then the crossings again once the
top's configuration listed them (8 of 8 items pass). Excerpt:
runs/reports/signoff_noe_top.txt.

==========================  =========================================================
Check                       Top, routed
==========================  =========================================================
slack                       setup -283.8 ps at SS (166 endpoints), m_axis_tready to the
                            stream buffer's clock-gate enables; hold -14.4 ps at FF on
                            17 scan inputs
electrical                  slew up to 424.9 ps against 320 ps at 61 pins at SS
clocks                      port skew 50.6 ps against 44.4 ps (123 of 664 port
                            registers), clock slew 178.4 ps at 47 of 4,782 pins at TT
routing                     321 violations and 14 shorts, all but two over the corner
                            turn on the four sequencing nets
placement, grid, macros,    pass
parasitics, corners, sdc,
constrained, exceptions,
structure, size, rtl
==========================  =========================================================

The setup miss is the RTL's: the stream buffer's gate enables follow
m_axis_tready in the same cycle, the input budget counts from the mean
register arrival, and a gate's clock arrives about 190 ps before the
registers behind it. The own checks on the routed top: every scan chain
shifts (48 chains, 4,782 flops, the planted fault caught), and the floorplan
check passes but for the listed 1.912:1 outline (SLVT 1.8% of 15,688 cells,
no M7 shape on a reserved track).

3 Corner-turn trials, not adopted
---------------------------------

The corner turn's sign-off miss (-127.5 ps on the result crossing) comes
from its global route, which read -271.4 ps before repair against -2.3 ps
after the tree with placement parasitics. Run record 010 put the gap between
global routing and extraction; the global-route stage's own final report
already reads -122.2 ps, and the loss from -53.4 ps after its setup repair
comes in the steps that follow (hold buffers, legalization and the
incremental route). The worst net (net4799) runs
294 um for a 71 um bounding box: it was placed in the access channels
between the south banks, over which only M5 and M6 cross, and routed round
the row. Of the placed standard cells, 6,232 of 13,321 stood inside the bank rows.

==========================================  ========  ==================  ==================
Trial (corner turn, from its placement)     Baseline  Soft blockages over  Early leaves
                                                      the bank rows        trimmed
==========================================  ========  ==================  ==================
Setup after the tree, placement (ps)        -2.3      -49.9               -32.7
Global route, before repair (ps)            -271.4    -133.2              not read
Global route, after setup repair (ps)       -53.4     -62.2               -65.0
Global route, final (ps)                    -122.2    -127.3              -369.5
Hold buffers at the tree                    3,915     3,782 (1)           3,862
==========================================  ========  ==================  ==================

(1) This trial also restitched the scan chains down the tree, as the top
now does.

The blockages removed the detours (-133.2 ps before repair) but gave no better
final figure. Of the remaining miss, about 70 ps is the corner turn's own
tree: the input delay of lane_result counts from the register nearest the
mean arrival (kernel store, 369.7 ps at SS), while the switch registers that
capture the crossing are clocked at 299 ps. Trimming early leaves (delay
chains in front of every register leaf more than 10 ps before the 90th
percentile, 371 buffers, register arrivals 330 to 403 ps became 389 to
410 ps) moved the registers but not the clock gates beside them, so the
gates' enable paths lost the same time, and the final global route read
-369.5 ps. Neither change is in the flow. The corner turn's miss stays open,
with the tree's skew and the result crossing's budget as the next work.

4 Checks and bench
------------------

- The scan shift check gave every flop and latch output a 0.1 ns delay in a
  run-time copy of the kit's models. The routed corner turn now shifts every
  chain (1,839 flops); chains 3 and 4 had lost exactly the flops whose clock
  is six or seven buffers deeper than their predecessor's output.
- In reset_both the routed partitions shift their chains for real, so their
  outputs carry scan data until the reset that follows, and the RTL
  assertions of the neighbouring levels fired. The bench now holds the
  assertions off from the shift until that reset has acted.
- Whole sign-off runs of both partitions with that bench (``--record``, the
  same databases as in run record 010) end in ``SIGNOFF OPEN noe_lane (not
  signed off): 25 passed; open: slack, clocks`` and ``SIGNOFF OPEN
  noe_corner_turn (not signed off): 23 passed; open: ir, slack, clocks,
  electrical``. Every gatesim run passes at both (22 of 22). Excerpts are in
  runs/reports/signoff_noe_lane.txt and signoff_noe_corner_turn.txt.
- The flat timing check now lists clk_core's insertion at the register clock
  pins of each level and the spread across levels.
- Flat timing on the routed databases of all three levels (their 6_final
  netlists and SPEF, four sta runs, 7 minutes) stops before its tables, as
  in run record 010: report_parasitic_annotation lists 1,062 unannotated
  drivers under the name NULL, which the check does not accept, so no
  figure of it stands (runs/reports/flat_timing_final.txt).

