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
    tops' record runs           noe_top 18:14 - 19:49, noe_top_half_even 18:24 - 19:58
    tops' views, top's drop check, end of the make    about 20:00, make exit status 0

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

Every other item of the two tops' runs passed; both ended SIGNOFF OPEN
on ir alone, which signoff/pending lists, with exit status 0, and their
views followed (runs/reports/signoff_027_noe_top.txt,
signoff_027_noe_top_half_even.txt):

::

    SIGNOFF OPEN noe_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    noe_top: signoff run exit status 0
    SIGNOFF OPEN noe_top_half_even (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    noe_top_half_even: signoff run exit status 0

    level               setup     hold       power
    noe_top             +8.9 ps   +20.0 ps   298.14 mW
    noe_top_half_even   +8.9 ps   +20.0 ps   298.29 mW

These are run record 024's figures; runs/signoff.csv was left unchanged.
The DRC item took 5,665 s at the top (308 windows, four at a time).

3 Own checks
------------

Every own check that does not wait for the tops' runs ran on both
revisions, and no make step failed (the log has no make error): flat timing (FLAT TIMING PASS at each revision, loop +196.2 ps
at revision A and +195.3 ps at revision B), scan shift of every level of
both revisions with its planted faults caught, the floorplan checks
(the lane PASSED at 52.3%, revision B's lane at 52.4%, the tops PASSED
with their planted M7 strap and 2.037:1 outline failing, the corner turn
OPEN on its listed utilization row, 48.1%), the four-state reset with
its negative run, and the placement IR estimate with its planted run.
The top's drop check (checks-ir-top) ran after the top's run: top at
most 1.41% at the partitions' pins (VDD at u_lane0), sum at most 2.31%,
RESULT PASS, and its planted tenfold partition power fails (RESULT FAIL,
22 items), as in run record 024.

4 The gate
----------

The make of section 1 ended with ``make exit 0`` at about 20:00: every
level's run wrote exit status 0 (SIGNOFF PASS, or SIGNOFF OPEN with its
open item listed), every level's views followed its status, and every
own check of both revisions passed.

A second make then planted a failing check in the same folder:
build/flow/noe_lane/reports/scan_chains.tsv renamed, and ``make -j6
signoff SIGNOFF_KEEP_RUNS=1`` at 20:02, which kept the five runs and
made the checks again. The three scan checks that read the lane's chain
list failed, make went on with every other check (both flat timing
checks passed, the floorplan and drop checks ran), and the make exited
2:

::

    make[1]: *** [Makefile:100: checks-scan-noe_lane] Error 1
    make[1]: *** [Makefile:100: checks-scan-noe_top] Error 1
    make[1]: *** [Makefile:112: checks-scan-half-even] Error 1
    make: *** [Makefile:229: signoff] Error 2

The file was put back after it, at 20:18.

5 Not done
----------

- Release runs: not made again; those of run record 024 stand, on the
  databases that this run made again byte for byte.
- The lock item in the record runs of the lane, the corner turn,
  revision B's lane and the top (section 2).
- JOBS was left at 4. With it the tops' DRC item took 95 minutes, while
  seven of the fifteen cores stood idle.
