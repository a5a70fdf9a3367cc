make signoff from an empty folder on a new machine
==================================================

1 The run
---------

The build folder of run records 025 and 026 was gone: the machine had
been replaced. ``make -j3 signoff`` at 1e3a7be started at 14:36 UTC in
an empty folder (s17), 8 threads a flow step, signoff's own ``-j 4``
(JOBS), as in run records 025 and 026. The flow steps ran about two and
a half times as fast as in run record 025:

::

    stage                       lane             corner turn      top
    synthesis to placement      14:36 - 14:44    14:36 - 14:42    16:28 - 16:34
    clock tree                  14:44 - 14:51    14:42 - 14:43    16:34 - 16:39
    global route                14:51 - 15:09    14:43 - 14:44    16:39 - 16:42
    detailed route              15:09 - 15:45    14:44 - 15:03    16:42 - 17:24
    repair rounds, GDS          15:45 - 16:26    15:03 - 16:08    17:24 - 18:14

    revision B's lane (ECO)     GDS 17:21
    revision B's top            GDS 18:14
    partitions' record runs     lane 16:39 - 17:19, corner turn 16:57 - 17:17,
                                revision B's lane 17:23 - 17:55
    tops' record runs           noe_top from 18:14, noe_top_half_even from 18:24

Every level came out byte for byte as in run records 024 to 026 where
md5 sums were taken (the GDS files carry a date, so they differ):

::

    noe_lane            abstract LEF 8d089bca, noe_lane_slow.lib e9f7060a, 6_final.v 4bc349c6, 6_final.sdc 775064f1
    noe_corner_turn     abstract LEF 1a48b7bd, noe_corner_turn_slow.lib 014bce47, 6_final.v 6cf0ef2c, 6_final.def fb8c53f2
    noe_top             3_place.odb 6120712f, 4_cts.odb 9beeb0bc, 6_final.odb 93f0c6e2, 6_final.v fbe2c84c, 6_final.def d4ab8b3a
    noe_lane_half_even  abstract LEF 8d089bca, noe_lane_half_even_slow.lib ab416a33, 6_final.v 2e241333, 6_final.def cbf407c7
    noe_top_half_even   6_final.v fbe2c84c, 6_final.def d4ab8b3a

So every level's GDS was made from an empty folder in 3 h 38 min at
-j3, where run record 025 estimated 6.5 to 7 hours.

2 Sign-off runs
---------------

Each partition's record run ended SIGNOFF PASS inside the make and wrote
its exit status; each level's views followed its status
(runs/reports/signoff_027_noe_lane.txt, signoff_027_noe_corner_turn.txt,
signoff_027_noe_lane_half_even.txt):

::

    noe_lane: signoff run exit status 0
    noe_corner_turn: signoff run exit status 0
    noe_lane_half_even: signoff run exit status 0

    level               verdict        passed  setup     hold      power
    noe_lane            SIGNOFF PASS   26      +5.1 ps   +11.7 ps  55.84 mW
    noe_corner_turn     SIGNOFF PASS   26      +9.3 ps   +6.2 ps   72.49 mW
    noe_lane_half_even  SIGNOFF PASS   28      +4.3 ps   +11.8 ps  55.88 mW

Every item and figure equals run record 026's but one: the lock item was
not applicable: signoff found no locked limits beside the checkout of
this build folder, so it compared nothing. The top's run, which
started at 18:14, read the lock the same way. The locked limits were
laid beside the checkout at 18:19; revision B's top's run, which started
at 18:24, compares them, and ``signoff run --only lock`` of the lane,
the corner turn, revision B's lane and the top, each into a folder of
its own (build/signoff/NAME.lock), passed (2 of 2 items each). CI's
``make lock`` compares them at every landing. runs/signoff.csv was left
unchanged by the three runs.

The tops' ir item, a 'tool:' row, was tried again with
signoff 1.6d. It still lists each partition as one node, with the same
figures as in run record 026:

::

    noe_top             drop/VDD 4.0894 % (at most 2), 28.6 mV at u_lane2 (101.088, 85.983); drop/VSS 3.7439 %, 26.2 mV at u_lane1 (440.016, 209.529)
    noe_top_half_even   drop/VDD 4.092 %, 28.6 mV at u_lane2; drop/VSS 3.7463 % at u_lane1

Every other item of the two tops' runs that had ended by 19:15 passed:
lock (revision B's top), design, structure, grid, frozen (revision B),
clocks, exceptions, constrained, sdc, macros, equiv, parasitics,
electrical, slack, crossings, corners, routing, bench, coverage, rtl,
gatesim, lvs and power. Their DRC item (308 windows, four at a time)
had ended 120 windows of the top and 71 of revision B's top at 19:14,
about 1.7 windows a minute each; at that rate the top's DRC ends about
21:10, after this session's landing.

3 Own checks
------------

Every own check that does not wait for the tops' runs ran on both
revisions, and no make step failed up to 19:20 (the log has no make
error): flat timing (FLAT TIMING PASS at each revision, loop +196.2 ps
at revision A and +195.3 ps at revision B), scan shift of every level of
both revisions with its planted faults caught, the floorplan checks
(the lane PASSED at 52.3%, revision B's lane at 52.4%, the tops PASSED
with their planted M7 strap and 2.037:1 outline failing, the corner turn
OPEN on its listed utilization row, 48.1%), the four-state reset with
its negative run, and the placement IR estimate with its planted run.
The top's drop check (checks-ir-top) waits for the top's run and had not
run.

4 Not done
----------

- The end of ``make signoff``: the tops' runs, their views, the top's
  drop check and the make's exit status. At signoff's ``-j 4`` the
  tops' DRC item alone takes about three hours here, while seven of the
  fifteen cores stood idle, so the whole make from an empty folder takes
  about 7 hours, more than a session leaves before landing. JOBS on
  make's command line (``make -j3 signoff JOBS=8``) is passed to every
  ``signoff run`` of the make; it changes how many windows run at once,
  not what is checked. It was not changed in this run, which had
  started with the settings of run records 025 and 026.
- The planted failing check of ``make signoff`` (a make of its own,
  ``SIGNOFF_KEEP_RUNS=1``, after the first has ended).
- The make ends with this session; the build folder may not survive it.
