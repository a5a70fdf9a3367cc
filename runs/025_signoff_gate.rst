The sign-off gate, revision B's own checks and a build from an empty folder
===========================================================================

1 The gate
----------

Up to run record 024, ``make signoff`` ran its level runs and ``make
checks`` in sub-makes behind a leading ``-``, so its status was that of
``make views`` alone, and each view rule tested only that the level's
report.json existed. A level that ended SIGNOFF FAIL, or an own check
that failed, still got its hand-off views, and make exited 0.

20f3136 makes ``make signoff`` one ``make -k`` of the top's GDS, the
views and the checks. Each level's run writes its exit status
(build/signoff/NAME.status), so that the tops' runs wait for their
partitions' runs whatever those end with; a level's views need its own
status 0 (SIGNOFF PASS, or SIGNOFF OPEN with every failure pending), and
the view rule reads the verdict from report.json again when the views
are made alone. A failed run or check stops only the steps that need it,
and make's status is non-zero. The checks take their layouts as
prerequisites, and the top's drop check waits for the top's run, whose
power it reads.

2 Revision B's own checks
-------------------------

The flat timing, scan shift and floorplan checks read revision A's
folders only. ``make checks-half-even``, part of ``make checks``, now
runs them on revision B:

::

    flat timing   run_flat_timing.py --name final_half_even --results noe_lane=<revision B lane> --results noe_top=<revision B top>
                  (its planted fault, the corner turn's mean 100 ps earlier, again)
    scan shift    revision B's routed lane through revision A's chain list, which the ECO keeps
                  (and its planted fault); revision B's top through the partitions' chain lists
    floorplan     check_floorplan.py on revision B's routed lane and top

``--results`` with a level that the check does not know fails
(``flat timing: FAIL, --results foo: expected LEVEL=FOLDER``), and a
folder without the netlist fails on it (``missing netlist
/x/results/6_final.v``). None of the three has run on revision B yet
(section 4).

3 A fault of the single make
----------------------------

``make -j3 signoff`` started from an empty folder at ce4c6f8 (16:45 UTC,
8 threads a flow step). In the one make, revision B's patch step was
ready at once, since its inputs are RTL and scripts:

::

    make[1]: *** No rule to make target '.../noe_lane/results/1_synth.v', needed by '.../noe_lane_half_even/results/round_patch_edits.tcl'.
    ERROR: TCL interpreter returned an error: Yosys command produced an error
    make[1]: *** [eco/eco.mk:84: .../noe_lane_half_even/results/round_patch.json] Error 2

Revision A's synthesized netlist had no rule of its own (its synthesis
stage writes it), and the patch synthesis wrote into a results folder
that revision B's synthesis, running beside it, had not made yet. The
sub-makes of the old ``make signoff`` had kept both apart. f900d5c gives
the netlist a rule on its synthesis database, and the patch step makes
the folder and waits for revision B's synthesis. Under ``-k`` the make
would have gone on without revision B, so it was stopped at 18:04, with
the lane's global routing done and the corner turn in its first repair
round after routing; make removed the corner turn's 5_route.odb.

4 Continuing in the same folder
-------------------------------

At f900d5c the build went on in the same folder. ORFS's ``do-route``
runs global routing again (35 min for the lane), so the lane's detailed
routing was started by hand from its global route with the flow's own
command (``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``),
the corner turn by ``make`` of its views (which ran its rounds again
from 5_3_fillcell.odb), and the lane's rounds by ``make`` of its views.
``make -j3 signoff`` then started at 20:55 on the finished partitions. The corner
turn's tree stage came out as in run records 021 and 024 (4_cts.odb md5
59173789).

Stage times (UTC, from the logs; CI ran beside the first 30 minutes):

::

    stage                       lane                   corner turn
    synthesis to placement      16:45 - 17:02          16:45 - 16:57
    clock tree                  17:02 - 17:28 (26 min) 16:57 - 16:58
    global route                17:28 - 18:03 (35 min) 16:58 - 17:01
    detailed route              18:06 - 19:29 (83 min) 17:01 - 17:56 (55 min)
    repair rounds and views     19:29 - 20:55 (86 min) 18:06 - 20:34 (148 min)

The partitions came out byte for byte as in run records 019 and 024:

::

    noe_lane          noe_lane.lef 8d089bca, noe_lane_slow.lib e9f7060a, 6_final.v 4bc349c6, 6_final.sdc 775064f1
    noe_corner_turn   noe_corner_turn.lef 1a48b7bd, noe_corner_turn_slow.lib 014bce47, 6_final.v 6cf0ef2c, 6_final.def fb8c53f2

In the make, each partition's record run passed and wrote its exit
status, and its views followed:

::

    SIGNOFF PASS noe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    noe_lane: signoff run exit status 0
    noe_lane: sign-off PASS
    SIGNOFF PASS noe_corner_turn: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    noe_corner_turn: signoff run exit status 0
    noe_corner_turn: sign-off PASS

    level             setup     hold      port skew   clock slew (TT)   IR drop   power
    noe_lane          +5.1 ps   +11.7 ps  42.3 ps     26.6 ps           0.90%     55.84 mW
    noe_corner_turn   +9.3 ps   +6.2 ps   29.8 ps     27.8 ps           0.80%     72.49 mW

runs/signoff.csv was left unchanged by both runs, so they recorded the
figures of run record 024. A run of the corner turn's signoff without
--record, into a folder of its own beside the lane's rounds, also ended
SIGNOFF PASS (28 items). Its floorplan check, run by hand on the routed
corner turn, is OPEN on its listed utilization row alone (SLVT 1.6%).

At -j3 the top waited: its synthesis ended at 21:01, while the
partitions' runs and revision B's ECO held all three job slots, and its
floorplan started only when one of them ended. The top was in global
routing and revision B's lane in its final report at 21:55, when the
build was left running and this record was written; the make was still
running when the work was landed, and it ends with the session.

5 Not done
----------

- The complete ``make signoff``: the top, revision B's top, the tops'
  runs, revision B's runs and the own checks of both revisions had not
  run when this was landed. At the stage times of section 4, a build
  from an empty folder at 8 threads takes about 6.5 to 7 hours here,
  more than a working session leaves before landing, and a session's
  runs end with it.
- The gate's exit status: no complete ``make signoff`` has shown a
  non-zero status on a planted failing check, nor the status 0 of a
  complete run.
- Revision B's flat timing, scan shift and floorplan checks: not run
  (pending row checks-half-even).
- At -j3 the make gives the top's layout, which is the longest path, no
  priority over the partitions' runs and the ECO (section 4).
