Build from an empty folder: second repair round of the lane, hold margin of the corner turn, the top's trees and channel repeaters, and the stall loop budget derived again
==========================================================================================================================================================================

1 The build
-----------

One build folder, begun empty, at 8 threads (flow.mk's FLOW_CORES). The
partitions were made with ``make -j2 flow-noe_lane-abstract
flow-noe_corner_turn-abstract`` (synthesis to their routed views, every
repair round inside make); then ``make -j3 signoff SIGNOFF_FLAGS=--release``
found their stamps current, made the top, and ran sign-off of every level
with ``--record --release``, revision B, the own checks and the hand-off
views. The partitions' inputs did not change between the two commands: the
later commits changed the top's scripts, the flat timing check and the
documents only, and make redid no partition stage (its stamps compare
content). Commits: partitions made at the scripts of commit 71b040e, top
and sign-off at RESULT_COMMIT.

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

Sign-off (``signoff run --record``; the lane also ``--release``, into
build/signoff/noe_lane.release):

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

RESULTS_TOP
