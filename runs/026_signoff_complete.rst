A complete make signoff, with revision B's own checks
=====================================================

1 The run
---------

``make -j3 signoff`` at 5d96497, 8 threads a flow step, in the build
folder of run record 025 (s15). That folder held, from run record 025,
the lane, the corner turn and revision B's lane to their hand-off views,
and the top to its global route; every stage whose inputs' content was
unchanged was kept. Run record 025's statuses were removed first, so
every level's ``signoff run --record`` ran again inside this make.

A first start at 50605d5 (00:21 UTC) was stopped at 00:35: at -j3 the
lane's, revision B's lane's and the corner turn's runs and the lane's
checks held every job slot, while the top's detailed routing, the
longest step left, waited. 5d96497 makes the partitions' runs wait, in
``make signoff`` only, for the top's tree stage (an order-only
prerequisite), and the make started again at 00:36:

::

    top: global route (ORFS do-route runs it again)   00:36 - 00:41
    top: detailed route                              00:41 - 02:03 (82 min)
    top: swap and repair rounds, route clean-up      02:03 - 03:23 (80 min)
    top: final report and GDS                        03:23 - 03:28
    corner turn's run (beside the top's routing)     00:37 - 01:14
    lane's run                                       00:37 - 01:38
    revision B's lane's run, then its views          after 01:14 - 02:10
    revision B's top (the ECO top)                   to 03:28
    tops' runs                                       03:28 - still running at landing (05:58)
    own checks of both revisions                     00:37 - 03:53, but the top's drop check

The top came out as in run record 024 as far as its figures show: the
flat timing below gives the same slacks, budget rows and crossings to
0.01 ps.

2 Sign-off runs
---------------

Each partition's run wrote its exit status inside the make
(runs/reports/signoff_026_noe_lane.txt, signoff_026_noe_corner_turn.txt,
signoff_026_noe_lane_half_even.txt, written from each report.json by
runs/report_excerpt.py):

::

    noe_lane: signoff run exit status 0
    noe_corner_turn: signoff run exit status 0
    noe_lane_half_even: signoff run exit status 0
    noe_lane_half_even: sign-off PASS          (its view rule, then its views)

    level               verdict        items  setup     hold      power
    noe_lane            SIGNOFF PASS   27     +5.1 ps   +11.7 ps  55.84 mW
    noe_corner_turn     SIGNOFF PASS   27     +9.3 ps   +6.2 ps   72.49 mW
    noe_lane_half_even  SIGNOFF PASS   29     +4.3 ps   +11.8 ps  55.88 mW

runs/signoff.csv was left unchanged by the three runs, so they recorded
the figures of run records 024 and 025. The lane's and the corner turn's
hand-off views were kept from run record 025 (their GDS, the views'
prerequisite, was unchanged); revision B's lane's views were written
after its run.

The tops' runs (noe_top, noe_top_half_even) started at 03:28, after the
partitions' runs. At landing, every item of each that had ended passed,
but ir, open as pending ('tool:'): lock, design, size, structure,
placement, frozen (revision B), crossings, grid, equiv, parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc,
routing, macros, bench, coverage, power, rtl, gatesim, lvs and mutants.
Their ir items read, with signoff 1.6d, each partition still one node:

::

    noe_top             drop/VDD 4.0894 % (at most 2), 28.6 mV at u_lane2 (101.088, 85.983); drop/VSS 3.7439 % at u_lane1
    noe_top_half_even   drop/VDD 4.092 %, 28.6 mV at u_lane2; drop/VSS 3.7463 % at u_lane1

Both were in their DRC item (308 windows each, four at a time) when the
work was landed: at 05:58, 276 of 308 windows of the top and 224 of revision B's top had ended. The make ends with the session, so the
tops' verdicts, levels and goals items, statuses, views and the top's
drop check (checks-ir-top, which waits for the top's run) were not
reached.

3 Own checks, both revisions
----------------------------

Flat timing (runs/reports/flat_timing_026_final.txt,
runs/reports/flat_timing_026_final_half_even.txt), both FLAT TIMING PASS:

::

                                         revision A      revision B
    setup, func at SS                    +8.90 ps        +8.90 ps
    hold, func at FF                     +6.15 ps        +6.15 ps
    setup, shift at SS                   +194.75 ps      +194.75 ps
    lane conflict pin (80 ps)            48 ps           49 ps
    corner turn conflict pins (100 ps)   40 ps           40 ps
    corner turn stall pins (330 ps)      208 ps          208 ps
    lane stall pin (483.8 ps)            273 ps          273 ps
    stall pin to enables (330 ps)        281 ps          282 ps
    stall loop, derated                  +196.2 ps       +195.3 ps
    hold at partition crossings          +17.05 ps       +17.16 ps
    planted fault (corner turn 100 ps)   fails its row   fails its row

Revision B's lanes carry 1,103 drivers without loads and without
parasitics against revision A's 1,551; each check passes.

Scan shift: every chain shifts in the lane, the corner turn and the top,
and in revision B's lane (through revision A's chain list) and revision
B's top (48 chains, 4,783 flops, through the partitions' chain lists).
The planted fault is caught in the lane, the corner turn, the top and
revision B's lane.

Floorplan (check_floorplan.py on the routed databases):

::

    noe_lane              PASSED  utilization 52.3%, SLVT 13.1%
    noe_corner_turn       OPEN    utilization 48.1% against 46% +-2 (listed row)
    noe_top               PASSED  outline 541.104 x 270.576 um, 1.9998:1; SLVT 0.3% of 21,294 cells
    noe_lane_half_even    PASSED  utilization 52.4% against 52% +-2, SLVT 13.1% of 51,557 cells
    noe_top_half_even     PASSED  as noe_top (the same top database with revision B's lanes)
    planted M7 strap and 2.037:1 outline each fail the top's check

Four-state reset and its negative run pass, and the placement IR
estimate passes (lane 0.33%, corner turn 0.42%; its planted run fails at
1.43%). The top's drop check had not run at landing (section 2).

4 The gate
----------

The gate's rules worked where the make reached them: each partition's run
wrote its status and the tops' runs waited for all three, revision B's
lane's views followed its status, the checks ran on their layouts as
they became ready, and revision B's lane and top had their own flat
timing, scan shift and floorplan checks. No own check failed up to
landing, where the tops' runs were still going. The make's own exit
status, and its non-zero status on a planted failing check, were not
seen.

5d96497 orders the job slots: the first start at 50605d5 had given the
three partition runs and the lane's checks every slot, and the top's
detailed routing, the longest step, would have waited about 30 minutes.
A later commit lets ``SIGNOFF_KEEP_RUNS=1`` keep only the runs that
wrote a status and run the others, so this folder's partitions' runs can
be kept while the tops' runs are made.

5 Not done
----------

- The end of ``make signoff``: the tops' record runs (three hours and
  more each, about half of it in DRC), their views, the top's drop check
  and the make's exit status. At the stage times of run records 025 and
  026, ``make signoff`` from an empty folder takes about ten hours here
  at 8 threads and -j3.
- The planted failing check of ``make signoff`` (a make of its own after
  the first has ended).
- Release runs: not made again; those of run record 024 stand. The
  partitions' databases are those of run record 025, with the md5 sums
  of run record 024; the top's final database was not compared by md5
  with run record 024's, only by its flat timing figures.
