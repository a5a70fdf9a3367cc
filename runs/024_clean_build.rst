The build from an empty folder, and a wider corner turn
=======================================================

1 The build
-----------

Build folder s14, at 8 threads (flow.mk's FLOW_CORES), with every
inputs' file from the repository and nothing from an earlier folder.
``make -j3 signoff`` started on an empty build at 13ed440, a wider
corner turn (section 2). That corner turn failed its sign-off, so the run
was stopped while the top was in global routing, the outline went back at
911b055, and ``make -j3 signoff`` ran again in the same folder. The lane
of the first invocation was kept, since its inputs were unchanged: its
views, netlist and SDC are byte for byte those of run record 019
(md5 of noe_lane.lef 8d089bca, noe_lane_slow.lib e9f7060a, 6_final.v
4bc349c6). The corner turn was made again from its floorplan; its tree
stage's database equals that of run record 021's build from an empty
folder (4_cts.odb md5 59173789).

2 A wider corner turn
---------------------

The routed corner turn uses 48.1% of its core against 46% +-2 (run record
019). 13ed440 made it 4.32 um wider, 121.392 x 240.960 um (ten steps of
0.432 um, where the sites and the vertical tracks meet), and the top
545.424 x 272.688 um with a 29.568 um strip, 0.024 um from 2:1 and
148,731 um2 (4.752 or 5.184 um, nearer 46%, leave the height more than
one 0.048 um step from half the width on the strip's grid). Continuous
integration passed on 13ed440 (4 passed, 0 failed), the top's floorplan
of the placed views among it.

Built from the empty folder, the corner turn came out as planned in
area, and its repair rounds ended at +5.9 ps of setup and +6.0 ps of hold
on their own extraction:

::

    floorplan check, 6_final   PASS  utilization  46.5% against 46% +-2
    tree stage                 [INFO FLW-0965] free-running registers 365.0, gated registers 358.5 (49 and 1808), 11 delay buffers
                               worst slack max -19.01 (run record 021's build: -6.19; insertion 22.6 ps longer)
    round 1                    [INFO FLW-0977] 29 leaf buffers for registers far from their clock driver (0 in run record 021's build)
                               [INFO FLW-0978] free-running registers 28.7 ps after the gated ones, 1 of 11 delay buffers of 19.3 ps out

Its sign-off (``signoff run --record``, runs/reports/signoff_024_noe_corner_turn_wider.txt)
ended SIGNOFF FAIL, 24 passed,
where run record 019's corner turn passes every item:

::

    ir          drop/VDD  1.0123 % (at most 1), 7.09 mV at clkbuf_0_clk_core_regs (58.104, 77.49)
                drop/VSS  1.1449 % (at most 1), 8.01 mV at u_kernel_store_u_kbank6_u_ram_clock_buffer1 (57.888, 77.22)
    clocks      port_skew/func/SS/clk_core  0.060211 ns (at most 0.04444), reset$_DFF_P_/CLK at 0.3495, mean 0.2893; 13 of 1315 port registers over
                port_skew/func/TT/clk_core  0.050735 ns; port_skew/func/FF/clk_core 0.045572 ns
    electrical  slew/func/SS  40 pins over; worst _11164_/A 0.3338 ns (at most 0.32)
                slew/func/FF  45 pins over; worst _11164_/A 0.3455 ns
    figures     setup +6.4 ps, hold +1.96 ps, power 72.84 mW (72.49), cell area 1,780.4 um2 (1,733.5)

Read from its routed database:

- IR drop: six clock buffers stand in one column within 3 um at x 57.6
  to 58.6 um, y 75.9 to 78.3 um: the register tree's root
  clkbuf_0_clk_core_regs and clkbuf_regs_0_clk_core (BUFx12f), the delay
  buffer delaybuf_22_clk_core (BUFx12f) and the clock buffers of banks 5,
  6 and 7 (BUFx6f). The tree stage hung banks 5 to 7 on clk_core_regs, the
  root's net, where run record 021's build hung them on delay nets near
  their banks, and the worst drop of run record 019 (0.80%) stood at a
  switch's clock buffer at (10.9, 80.2) um.
- Port skew: reset$_DFF_P_ at (2.7, 44.8) um, by the west edge, is clocked
  by far_leaf_buffer10, one of 29 leaf buffers that the first round gave
  registers far from their clock driver in the wider tree, 60.2 ps after
  the clock's mean at SS.
- Slew: place4626, a BUFx10 that placement repair put on
  u_banyan.middle_select[1], drives 98 mux inputs in a 9 x 12 um area. The
  fourth round's repair_design found the one violation and changed
  nothing; run record 019's worst slew at FF was already 313.6 ps.

Each of these needs the corner turn made again from its tree stage at
least (bank clock buffers placed at their banks, the far-leaf reach
scaled to the wider tree, the select nets split before routing), and
the top again after it. That did not fit this session beside the build
from an empty folder, so 911b055 puts the outline back, and the
utilization row stays pending with these figures.

3 The same databases again
--------------------------

At 911b055 each level came out of the build as in the runs that the
README's figures came from:

::

    level                     this build                                   earlier run
    noe_lane                  views, 6_final.v, 6_final.sdc: same md5      run record 019 (8d089bca, e9f7060a, 4bc349c6, 775064f1)
    noe_corner_turn           views, 6_final.v, 6_final.def: same md5      run record 019 (1a48b7bd, 014bce47, 6cf0ef2c, fb8c53f2)
    noe_top                   3_place.odb, 4_cts.odb, 6_final.odb: same    run record 023 (6120712f, 9beeb0bc, 93f0c6e2)
    noe_lane_half_even        views, 6_final.v, 6_final.def: same md5      run record 020 (8d089bca, ab416a33, 2e241333, cbf407c7)

Revision B's ECO again added 176 cells, moved 1 and resized 44, and
rerouted 442 nets. The GDS files differ from the earlier runs' in their
bytes only by what the writer stamps in them; sign-off takes a
partition's run only for the GDS that it was made on, so every run below
is this build's own.

4 A fault of the make rules
---------------------------

``make signoff`` calls make several times. In the second call the corner
turn's third and fourth repair rounds ran again on its finished database:

::

    5_route_round3.done  04:18:49 (touched by the first call's third round, 02:58:23 before this)
    5_route.odb          04:22:53 (written again by the fourth round)
    5_10_eco.log         [INFO FLW-0971] 0 cells new, resized or moved; 0 nets lose their wires
    5_12_eco.log         [INFO FLW-0971] 0 cells new, resized or moved; 0 nets lose their wires

The fourth round writes 5_route.odb after the third round's marker is
touched, and the marker had 5_route.odb as a plain prerequisite, so every
later make found it out of date. The rounds changed no cell and no net;
the corner turn's DEF, netlist and views kept their md5, but its database
and GDS were written again, after its first sign-off run. 21a8d5c makes
5_route.odb an order-only prerequisite of the later rounds, and the
first two rounds remove the later rounds' markers, so that a change of
routing still runs them; the lane, which has no fourth round, was not
affected. The later calls of this ``make signoff`` read the fixed rules
(the file is not among the stages' inputs, so no stage ran again), and
``make signoff-run-noe_corner_turn`` and ``make
release-run-noe_corner_turn`` ran again on the corner turn's new GDS.

5 Sign-off runs
---------------

``signoff run NAME.toml -j 4 --record`` by ``make signoff`` (the corner
turn's and the top's again by ``make signoff-run-LEVEL``, section 4),
signoff 1.6d (runs/reports/signoff_024_LEVEL.txt; those of the lane,
revision B's lane and revision B's top are written from their report.json,
since their console lines are interleaved in the make log):

::

    level               verdict          items   setup     hold      port skew   clock slew (TT)  IR drop   power
    noe_lane            SIGNOFF PASS     27      +5.1 ps   +11.7 ps  42.3 ps     26.6 ps          0.90%     55.84 mW
    noe_corner_turn     SIGNOFF PASS     27      +9.3 ps   +6.2 ps   29.8 ps     27.8 ps          0.80%     72.49 mW
    noe_lane_half_even  SIGNOFF PASS     29      +4.3 ps   +11.8 ps  42.2 ps     26.6 ps          0.90%     55.88 mW
    noe_top             SIGNOFF OPEN     28      +8.9 ps   +20.0 ps  36.6 ps     53.8 ps          (ir open)  298.14 mW
    noe_top_half_even   SIGNOFF OPEN     29      +8.9 ps   +20.0 ps  36.6 ps     53.8 ps          (ir open)  298.29 mW

The top's first run, made by ``make signoff`` while the corner turn's run
was being made again, failed levels (``noe_corner_turn fail no run of its
own has judged this GDS``) and recorded the top's power without the
corner turn's 72.49 mW (225.653 mW); the run again reads 298.139 mW.
The top's ir item reads as before, each partition one node:

::

    drop/VDD: 4.0871 % (at most 2), 28.6 mV at u_lane2 (101.088, 85.983)
    drop/VSS: 3.7437 % (at most 2), 26.2 mV at u_lane1 (440.016, 209.529)

runs/signoff.csv holds the same figures as before this run record for
every level.

6 Own checks
------------

``make checks`` inside ``make signoff`` (flat timing in
runs/reports/flat_timing_024_final.txt):

- Flat timing: FLAT TIMING PASS. Setup +8.90 ps at SS, hold +6.15 ps at
  FF (func), shift +194.75 ps and +6.15 ps; every stall-loop budget row
  within its budget (lane conflict pin 48 ps of 80, corner turn conflict
  pins 40 of 100, corner turn stall pins 208 of 330, lane stall pin 273 of
  483.8, stall pin to enables 281 of 330), loop +196.2 ps derated; hold at
  partition crossings at least +17.05 ps. Its planted fault (the corner
  turn's mean 100 ps earlier) fails its row.
- Floorplan: the lane and the top PASSED; the corner turn OPEN on its
  listed utilization row (48.1%); the planted M7 strap and 2.037:1 outline
  each fail the top's check.
- Scan shift: every chain of the lane, the corner turn and the top shifts;
  the planted fault is caught at each.
- The top's drop (checks/ir_top): top at most 1.41% at the partitions'
  pins (VDD at u_lane0), sum at most 2.31%, PASS; the planted tenfold
  partition power fails every item.
- Four-state reset: PASS; its negative run removes register resets (the
  registers behind m_axis_tlast and ring_in_ready among them) and each is
  caught.
- Cell census (``openroad -python -exit flow/lib/cell_census.py`` on the
  routed lane and corner turn, outside make): lane 55,119 cells (38,801
  synthesized, 8,392 placement repair, 2,856 hold buffers, 655 clock tree,
  3,734 taps), corner turn 21,314 (9,179 synthesized, 1,782 port buffers,
  1,240 placement repair, 1,235 hold buffers, 519 clock tree, 7,350 taps),
  as in run record 019.
- Placement IR estimate: lane 0.33% (VDD), corner turn 0.42%, PASS; the
  planted run fails (1.43% at the lane's bank 0).

7 Release runs
--------------

``make release-run-LEVEL`` (``signoff run NAME.toml -j 4 --release --out
build/signoff/NAME.release``), the partitions' after their record runs,
the tops' beside their record runs (the top's second one and revision B's
top's in make signoff), with runs/signoff.csv holding the same figures
that those runs then wrote (the first top run's power of 225.653 mW was
taken out of the file before they started):

::

    level               verdict          items   mutants (control)   lines / branches
    noe_lane            SIGNOFF PASS     28      26 of 30 (80%)      100% / 100%
    noe_corner_turn     SIGNOFF PASS     28      27 of 30 (75%)      97.8% / 91.3%
    noe_lane_half_even  SIGNOFF PASS     30      27 of 30 (80%)      100% / 100%
    noe_top             SIGNOFF FAIL     29      28 of 30 (95%)      99.2% / 98.0%   failed: ir
    noe_top_half_even   SIGNOFF FAIL     30      28 of 30 (95%)      99.2% / 98.0%   failed: ir

The corner turn's release run was made again on its new GDS (section 4);
its first one, on the first GDS, also ended SIGNOFF PASS with 28 items.
A release run takes no pending row, so the tool's lumped IR drop fails
both tops.

8 Views
-------

The last step of ``make signoff`` (``make -k views``) wrote the hand-off
views of all five levels in build/views: GDS, LEF, Liberty at SS, TT and
FF (each corner in a session of its own), the netlist, sign-off's SPEF at
each corner and the SDC of each mode. The top's mean register clock
arrival at SS without derates is 630.52 ps over 4,705 registers
(noe_top_clock.txt), as in run record 023. ``make signoff`` ended with
status 0 at 06:50 UTC.

9 Continuous integration
------------------------

``.ci/run`` on clean clones with an empty HOME: 13ed440 (the wider
corner turn, whose top floorplan on the placed views it includes) and
21a8d5c, 4 passed, 0 failed each.

10 Not done
-----------

- Release 1.0: both tops end SIGNOFF FAIL in their release runs on the
  tool's lumped IR drop alone, so the release is not made.
- The corner turn's utilization, 48.1% against 46% +-2; the wider
  corner turn's three misses (section 2) were not taken further.
- The build ran as two starts of ``make signoff`` in one folder (section
  1), and two sign-off runs of it were made again by hand-called targets
  (section 4); a single uninterrupted start on the fixed make rules has
  not been run.
- The clock slew at the top, 53.8 ps against 60 ps at TT, as in run
  record 023.
