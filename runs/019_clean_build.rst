Build from an empty folder: second repair round of the lane, hold margin of the corner turn, the top's trees and channel repeaters, and the stall loop budget derived again
==========================================================================================================================================================================

1 The build
-----------

One build folder, begun empty, at 8 threads (flow.mk's FLOW_CORES). The
partitions were made with ``make -j2 flow-noe_lane-abstract
flow-noe_corner_turn-abstract`` (synthesis to their routed views, every
repair round inside make); then ``make -j3 signoff SIGNOFF_FLAGS=--release``
was to find their stamps current, make the top, and run sign-off of every
level, revision B, the own checks and the hand-off views. The partitions'
flow inputs did not change after they were made; flow.mk's third repair
round (commit ef1c098) added a stage, which make ran on them, with their
final stage and views after it, and make redid nothing else of theirs (its
stamps compare content) until the corner turn's fourth round (section 5b). Commits: the partitions with the inputs of commit
71b040e (no later commit changes them), their third round at ef1c098, their
sign-off runs, the lane's release run and revision B at 8abaf5b; the top at
31ee806 (inside the first make signoff), 8936a38 and 8abaf5b (section 7).
That ``make -j3 signoff SIGNOFF_FLAGS=--release`` stopped at once on the
partitions' runs: signoff refuses ``--record`` with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"); the
Makefile now keeps them apart (``make release``), and the steps were run
by hand in make's order, while the top was made by that make and then by
``make flow-noe_top-final``.

2 Changes since run record 018
------------------------------

- flow.mk: the lane takes a second repair round on the first round's own
  extraction, as the corner turn and the top do. After one round, sign-off
  read -3.8 ps at 5 of its 143 result outputs, nets that the round had
  timed on placement estimates.
- The corner turn's hold repair margin is the specification's 6 ps
  (clock.mk), where 12 ps kept 1,942 hold buffers and put it 0.2 points over
  its utilization bound.
- eco_repair.tcl: a level may hang its far registers' leaf buffers on the
  leaf net itself (FAR_LEAF_FEED = leaf), as before run record 018; the top
  does. Fed from the net ahead of their drivers, the top's 43 leaf buffers
  made the router take the trunk nets again, and the second round read
  -33.1 ps on the first round's extraction (run record 018).
- cts_finish.tcl: a level that sets FREE_RUNNING_MAX_LEAD gets copies of its
  free-running registers' delay buffer while those registers lead the gated
  ones by more; the top sets 110 ps (section 3).
- place_channels.tcl (top): a buffer or inverter in a lane's outer channel
  (between stacked lanes, or the die's margins) with a load in the strip, or
  in the strip with a load there, moves into the inner channel beside the
  corner turn at the strip, at placement and in the repair rounds after
  routing (ECO_MOVES_TCL). The three scan nets that failed slew in run
  record 018 (572 ps against 320 at wire2674/A) had their repeaters in the
  channel between lanes 0 and 2: net10205 from (140.0, 143.1) um to (97.8,
  25.9) um took 44 fF and 9.5 kohm of wire, about 220 um of lower metal
  around lane 2, for a 160 um estimate. On run record 018's placement the
  rule moves 64 repeaters, and detailed placement legalizes them.
- The stall loop budget table (specification 5.3) and the flat check's rows
  (section 4).

3 Trials
--------

The free-running chain at the top, on run record 018's placed top (tree
stage only, 4 threads, experiment folder):

::

    free-running registers 609.4, gated registers 754.6 (431 and 4352), 27 delay buffers
    to the gated mean, 12 copies:   free-running 757.9; after repair setup -5.06 ps (session),
                                    -107.7 ps read again (u_stream_in.beat_count[5]), hold -84.2 ps
                                    (u_stream_in.in_frame, unrepaired, RSZ-0064)
    lead at most 110 ps, 3 copies:  free-running 649.9; after repair setup +2.63 ps, hold +24.75 ps
    run record 018's tree stage:    setup +0.27 ps, hold +24.75 ps

With the free-running registers at the gated mean, hold repair put six
buffers on s_axis_tvalid to beat_count[5] at FF, which broke its setup at
SS: the top's input paths had been repaired to the early free-running
clock. Three copies (about 40 ps) keep the stage's slack, and are meant for
the port skew of run record 018 (u_stream_in's free-running port registers
58.6 ps before the port registers' mean, limit 44.4 ps).

4 The stall loop budget, derived again
--------------------------------------

The plan's table judged each segment as a nominal delay between pins, and
a clock row (the flag registers' clock less the gates' clock) against
40 ps. Routed, that row read 163 ps (run record 016) and 254 ps (run record
018), because the top clocks the lanes up to 185 ps apart on purpose
(specification 9.4), while the loop kept +122.5 and +70.7 ps of derated
slack. The partitions' SDC never used that split: each states its port
budget from its own mean register clock arrival (lane conflict output 80
ps, corner turn conflict inputs 100 ps and stall outputs 330 ps, lane stall
input 483.8 ps). The table now states exactly those budgets at each pin,
with the segment shares between them, and the flat check counts each pin's
arrival from the nominal mean clock arrival of the partition that holds it
(write_insertion in flat_timing.tcl, after the derates are set to 1). No
partition's SDC changed.

The new rows on run record 018's routed levels (``run_flat_timing.py
--name t19`` on that build, commit 31ee806):

::

    Mean register clock arrival, nominal: u_lane0 562.3, u_lane1 650.3, u_lane2 738.5, u_lane3 650.6, u_corner_turn 669.8

    Budget row                                         worst  budget  result where
    Lane conflict pin, from the lane's mean               63    80.0  PASS   u_lane2 to u_lane0
    Corner turn conflict pins, from its mean             132   100.0  FAIL   u_lane2 to u_lane0
    Corner turn stall pins, from its mean                295   330.0  PASS   u_lane2 to u_lane1
    Lane stall pin, from the lane's mean                 394   483.8  PASS   u_lane2 to u_lane0
    Lane, stall pin to enables, with setup               279   330.0  PASS   u_lane2 to u_lane2, u_lane2/u_kernel.g_slice[0].u_gate.u_icg/ENA
    Loop slack, derated (1312 endpoint paths)           70.7       0  PASS

The one row over its budget is the corner turn's conflict input from lane
2: lane 2's conflict pin at 63 ps in its own frame, 69 ps of channel and
clock offset (lane 2's mean is 68.7 ps after the corner turn's), 132 ps
against the 100 ps that the corner turn's SDC assumes. The top chooses the
partitions' clock offsets from the crossings' slacks on the partitions'
views (cts_partition_clocks.tcl), where the whole loop from lane to lane is
one path with slack to spare; the per-pin budgets are not among its
classes. The planted run (the corner turn's mean taken 40 ps earlier, make
checks-flat) fails that row, as it must:

::

    NEGATIVE RUN: u_corner_turn's mean clock arrival taken 40 ps earlier in the stall loop's budget rows
    Corner turn conflict pins, from its mean             172   100.0  FAIL   u_lane2 to u_lane0

5 Results: the partitions
-------------------------

Repair rounds after routing, as each session printed them (setup and hold
worst slack on that session's extraction; the changed nets on estimates):

::

    lane, swap:     before -24.5 ps setup, -2.9 ps hold; 88 cells to SLVT, then all clock gates: -3.4 ps, -7.5 ps
    lane, round 1:  read -3.1 / -24.0 ps; repaired +0.3 / +12.0 ps; 196 cells new, resized or moved
    lane, round 2:  read -4.0 / +0.8 ps;  repaired +5.2 / +8.2 ps;  68 cells
    lane, round 3:  read -0.8 / +8.2 ps;  repaired +5.0 / +11.3 ps; 17 cells
    corner turn, round 1: read -7.8 / -7.5 ps;  repaired +4.1 / +6.0 ps; 208 cells
    corner turn, round 2: read -12.7 / -14.2 ps; repaired +7.7 / +6.0 ps; 213 cells
    corner turn, round 3: read +2.1 / +1.5 ps;  repaired +10.1 / +6.1 ps; 35 cells

Sign-off after the third round (``signoff run --record``; the lane also
``--release``, into build/signoff/noe_lane.release); the corner turn's
fourth round and its runs follow in section 5b:

::

    SIGNOFF PASS noe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults      (--release)
    SIGNOFF FAIL noe_corner_turn (not signed off): 26 passed; failed: slack

=================================  ==================  ==================
Item (SS unless named)             Lane                Corner turn
=================================  ==================  ==================
Setup                              +5.1 ps (outputs)   -2.7 ps (scan_out[7])
Setup, internal                    +14.6 ps            +11.1 ps
Hold at FF                         +11.7 ps            +6.2 ps
Port skew (limit 44.4 ps)          42.3 ps             29.8 ps
Clock slew at TT (limit 60 ps)     26.6 ps             27.8 ps
Slew (limit 320 ps)                258.6 ps            pass
IR drop (limit 1.0%)               0.90%               0.80%
Utilization (target +-2 points)    52.3% (52%)         48.1% (46%)
SLVT share (at most 32%)           13.1%               1.6%
Hold buffers                       2,856               1,235
=================================  ==================  ==================

The lane's record run itself ended SIGNOFF FAIL on a stale pending row
(its result outputs, which now pass); the row was taken out, and the
release run above passed. The corner turn's miss is a path that no repair
round sees: when the flow reads the corner turn's SDC (NOE_FLOW), setup to
scan_out is a false path, left to the shift mode, while sign-off times
the scan ports in the functional mode at the registered-crossing budget of
the configuration. The first sign-off run of the second rounds read the
lane at -0.6 ps on one result output and the corner turn at -2.5 ps with 7
slew misses at output buffers (output1577/A 360 ps), which the third round
cleared.

5b The corner turn's fourth round
---------------------------------

The corner turn's miss lies on a path that its SDC leaves to the shift
mode when the flow reads it (NOE_FLOW: setup from scan_en and scan_in and
to scan_out are false paths, so that hold repair sees the shift paths),
while the sign-off configuration times the scan ports in the functional
mode at the registered-crossing budget. flow.mk now gives the corner turn
a fourth round in the functional mode as sign-off reads it
(eco_signoff_mode.tcl: the SDC read without NOE_FLOW, the flow's setup
false paths on the scan ports taken out of 5_route.sdc; commits 6b64e95
and 968f3f5):

::

    [INFO FLW-0962] 2 setup false paths on the scan ports taken out of 5_route.sdc
    routed, extracted, with the leaf buffers: setup WNS -1.8 ps, TNS -1.8 ps, hold WNS 6.1 ps
    after setup repair: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 6.1 ps
    3 cells new, resized or moved; 6 nets lose their wires

The first ``make`` of that stage redid the lane's floorplan and the corner
turn's floorplan, placement, tree and global route before it was stopped: the new script in
flow/lib entered the partitions' floorplan stamp, which holds the flow/lib
scripts that the later stages do not list (the next commit lists it with
eco_repair.tcl). Those stages' files now carry new dates, and the stamps
of this folder hold the script's checksum, so make would build both
partitions again here. The fourth round, the corner turn's final stage and
its views were therefore run by the commands of flow.mk's recipes outside
make (the same ORFS targets and variables). The lane's routed database,
views and runs are untouched by it.

Sign-off of the corner turn after the fourth round (``signoff run
--record``, then ``signoff run --release`` into
build/signoff/noe_corner_turn.release):

::

    output_setup/func/SS  +9.3 ps, g_unload[3].unload_group[4] to unload_data[196]
    setup/func/SS         +11.1 ps;  hold/func/FF +6.2 ps;  port skew 29.8 ps;  clock slew 27.8 ps at TT
    slew/func/SS          288.2 ps at most;  IR drop 0.80%
    SIGNOFF FAIL noe_corner_turn (not signed off): 26 passed; failed: slack
        fail pending/*: nothing fails under the pending row noe_corner_turn:slack:*: remove the row
    SIGNOFF PASS noe_corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (--release)

The record run read the pending row of the miss that the round closed,
and failed on it; the row was taken out before the release run.

6 Revision B lane
-----------------

``make eco-noe_lane`` on this build's lane (its third round), then
``signoff run signoff/noe_lane_half_even.toml --record`` (a first run
without NOE_RTL_HALF_EVEN in its environment stopped on the missing
revision B file; make exports it, the run by hand did not):

::

    176 cells added for 8 rounding instances; 694 cells may be resized on the new cones' fan-in
    before sizing: worst slack -65.8 ps, through the new cones -65.8 ps at SS
    after sizing: worst slack 4.8 ps, through the new cones 38.3 ps at SS
    176 cells added, 38 cells of revision A resized, 1 moved; 409 nets to route
    SIGNOFF FAIL noe_lane_half_even (not signed off): 28 passed; failed: slack

frozen (clock tree, ports, pins, pin order, outline: 0 changes), equiv
(135 outputs and 2,468 registers proved equal to the resynthesized
revision B netlist) and the goal (177 cells added or moved, at most 500)
pass; port skew 42.2 ps, clock slew 26.6 ps. The slack item fails at one
endpoint, -9.1 ps from setup[7] through u_round3's new cone to
u_result.g_slice[2].slice_q[80]: the ECO sized the new cones to +38.3 ps
on placement estimates of the new nets, and routed, the cone's last
AO21x1 drives 7.8 fF at 126 ps of slew. A pending row was added after the
run. A sizing pass on the ECO's own extraction is what is left.

7 The top
---------

The top was made three times, first inside that ``make signoff``, then by
``make flow-noe_top-final``:

::

    1st (commit 31ee806): placement moved 66 channel repeaters; global route stopped:
        [ERROR FLW-0973] global route: overflow over partitions, gcells by instance: u_corner_turn 206 (congestion.rpt)
        205 of the 206 gcells hold status_busy[3] alone, on M2 at y = 34.8 um across the corner turn:
        lane 3's pin on its inner edge (341.2, 132.5) um drives a gate in the west channel (204.8, 131.0) um.
    2nd (commit 8936a38): lane pins within 1 um of a lane's inner edge count as in the inner channel
        (17 repeaters moved); the same overflow, on the same net.
    3rd (commit 8abaf5b): a partition pin's loads in the far channel go into the strip (_17809_):
        global route without overflow; tree stage -0.07 ps setup, +3.22 ps hold (margin 25 ps), on estimates
        free-running registers 656.9 ps, gated 760.6 ps after four delay buffers (lead 103.7 ps)
        swap: -43.5 ps -> +6.0 ps setup, hold -6.7 ps; 62 cells to SLVT
        round 1: read +6.0 / -6.8 ps; repaired +0.5 / +25.0 ps; 42 far-leaf buffers; 650 cells new, resized or moved, 626 nets
        detailed routing of round 1: 10,346, 3,453, 3,173, 2,113, 2,095, 2,093, 2,092 violations (iterations 0 to 6)

The run was stopped in the seventh iteration, which had not ended after
more than five minutes. The router's report of iteration 6 holds 1,019
shorts, 623 end-of-line keep-outs, 196 spacing and 122 cut spacing
markers; by 20 um squares, most lie in the strip between 160 and 320 um
east and below 40 um, around the west inner channel's mouth and under the
corner turn's west half. Run record 018's first round, on its own
placement, went from 7,305 to 96 violations in three iterations. The
cause was not traced. In that area lie the repeaters and loads that the
new placement rules move, and the round's hold buffers: the top repairs
hold to 25 ps in the rounds as at its tree stage, and round 1 took hold
from -6.8 to +25.0 ps at a cost of 5.5 ps of setup. The top of this build
has no sign-off run; the top's figures in the README stay those of run
record 018.

A picture of this top's routed database before the rounds
(5_3_fillcell.odb) is runs/images/noe_top_route_019_unrepaired.png.

8 Stall loop rows on this build
-------------------------------

The flat check (``run_flat_timing.py --runs func:ss``) on the placed and
the tree-stage databases of this build (``--database`` 3_place.odb with
ideal clocks, 4_cts.odb with the built tree, no wire parasitics):

::

    Budget row                                 budget  placement  tree
    Lane conflict pin, from the lane's mean    80      65         49
    Corner turn conflict pins, from its mean   100     65         167  FAIL (u_lane2 to u_lane0)
    Corner turn stall pins, from its mean      330     193        277
    Lane stall pin, from the lane's mean       483.8   193        281
    Lane, stall pin to enables, with setup     330     126        220
    Loop slack, derated                        0       +478.2     +270.1

    Mean register clock arrival at the tree stage, nominal: u_lane0 461.0, u_lane1 389.0,
    u_lane2 511.0, u_lane3 389.0, u_corner_turn 393.0

At the tree stage the top clocks lanes 0 and 2 68 and 118 ps after the
corner turn, and their flags reach the corner turn's pins that much later
in its frame. The routed figures of run record 018 (section 4) show the
same row over its budget. Flat timing of the routed build did not run:
its top has no final database.

9 Views
-------

``make views-noe_lane views-noe_corner_turn views-noe_lane_half_even``
(flow/views.mk) on this build, before the corner turn's fourth round: the
corner turn's views there are out of date. The top's and revision B's
top's were not made.
