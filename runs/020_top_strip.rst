The top's strip, its repair rounds, the stall loop's pin budgets in the top's tree, and revision B's second pass
==============================================================================================================

1 The build
-----------

The partitions are those of run record 019 (its build folder copied, at
8 threads): their databases, views and sign-off runs were not made again.
No partition input changed since then but three scripts, which leave the
partitions' databases as they were: eco_repair.tcl now takes the level's
legalization padding (0 for the partitions, as before) and its far
registers' leaf buffers from far_leaf.tcl (the same code moved into a
procedure, with names that continue past those in the database), and
write_abstract.tcl also writes the partition's mean register clock arrival
(LEVEL_clock.txt). That file was written for both partitions by
write_abstract.tcl into a folder of its own (the LEF and the slow Liberty
view that the same session wrote compare equal to the build's) and copied
beside their views; the partitions' views were not made again.

The top was made by ``make -f flow/flow.mk flow-noe_top-final`` with the
partitions' views held as they were (``-o`` on their LEFs), in two
copies of that folder:

::

    s10   commit 76fbee0 (placement) and 8357270 (from the tree stage): padding, pin budgets
    s10b  commit 8357270 with place_channels.tcl as commit aab5911 has it (placement), and
          aab5911 (from the tree stage): as s10, with the channel buffers split at the strip
          and the far registers' leaf buffers at the tree stage

Revision B's lane: ``make eco-noe_lane`` with the ECO scripts of commit
76fbee0 on run record 019's routed lane (first pass again, then the new
second pass), its ``signoff run --record`` and ``signoff run --release``. The partitions'
``signoff run --record`` again at commit aab5911: their runs of run record
019 had failed only on pending rows under which nothing failed any more
(those rows were removed after the runs), and the top's levels check reads
them.

2 The first repair round of run record 019's top, again
------------------------------------------------------

Run record 019's top stopped in the detailed routing of its first repair
round. Of the 2,092 violations after its iteration 6, 50 shorts lay
between two nets on one M4 track (net2325 against net2020, along the
strip's top row from the west die edge to the west inner channel): the
round had moved an existing scan repeater (place2326) 120 um into the inner
channel, and three more, because their nets met a cell that the round had
added in an outer channel. The round was run again on that top's routed
database (5_route_vt.odb) with the channel moves on the round's new cells
alone:

::

    FLW-0943: 2 repeaters moved (wire9128, wire9127, new slew repeaters); 646 cells new, resized or moved, 620 nets
    detailed routing: 10,183, 3,090, 2,799, 1,838, 1,834, 1,834, 1,834 violations (iterations 0 to 6); stopped

The violations stayed spread over the strip from 160 to 340 um east. The
top's own cells there (run record 019's routed top, by 20 x 10 um squares,
cell area over square area):

::

    y 20-27 um:   0   0   0   1   2   1   3   3   1   5  59  42  35  20  25  41  59   1   0 ...
    y 10-20 um:   9   0   0  30  39   0   0   1   5  21  71  69  75  74  76  72  73   9   5 ...
    y  0-10 um:   4   0   2  27  43   0  10  18  14  22  56  60  61  42  56  63  65  16  17 ...
                  x = 0, 20, 40, ... um east; columns 10 to 16 lie under the corner turn

with 6,238 hold buffers (455 um2) beside 11,132 logic cells (2,402 um2).

The build s10 (padding and pin budgets) placed the strip's cells more
evenly: the same squares held at most 62% at its tree stage. Its routed
top then read -206.6 ps before the threshold swap (-195.3 ps after), on
u_sequencer's pass_start to the lanes' pass_start pins: the net from its
driver midway in the strip to the four lanes' pins on the inner edges took
434 um of M3 and 200 um of M2 in its global route, up the west inner
channel, along the die's north margin above the corner turn and down the
east one, and reached u_lane0/pass_start 528.6 ps after its driver with
1,585 ps of slew (report_checks on 5_route_vt.odb with its extraction).
Slew repair at global routing buffered 94 nets but not this one: a
partition's input pin carries no slew limit in its view. Its first repair
round sized that path to +12.3 ps on placement estimates (1,400 cells new,
resized or moved, 1,380 nets), and detailed routing stayed again:

::

    9,635, 3,279, 2,994, 2,273, 2,271, 2,271, 2,271 violations (iterations 0 to 6); stopped

754 of those 2,271 markers involve clock nets, most of them leaf nets that
the round's 59 far-leaf buffers had taken registers from (the leaf net
clknet_leaf_5_u_stream_out.g_entry[10] alone runs 40 um of M2 along
y = 25.6 um, the strip's top row below the corner turn's south pins,
shorted against eight other nets there). The padding alone did not let
the round's routing converge.

3 Changes
---------

- The top's cells keep two sites free on either side in global placement
  and one in legalization (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2,
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1), also in the repair rounds'
  legalization (eco_repair.tcl reads the same setting; the partitions set
  none). At the tree stage the densest 20 x 10 um square under the corner
  turn held 62% (76% in run record 019).
- The repair rounds move only the cells that they add into the channels
  (place_channels.tcl); a cell that was there keeps its place and wires.
- The top's partition clock shifts take the stall loop's pin budgets as
  rows of their own (specification 5.3 and 9.4) and choose the shifts by
  leximin, the least margin first, then the next.
- A net across the corner turn whose driver goes into the strip midway
  gets a buffer for each side channel's loads at the strip below that
  channel's mouth (place_channels.tcl): 20 buffers.
- The top builds its far registers' leaf buffers at the tree stage
  (far_leaf.tcl, the repair rounds' code), so that detailed routing routes
  their leaf nets with every other net.
- Revision B's ECO takes a second sizing pass on its own extraction.

4 The top (build s10b)
----------------------

runs/reports/top_020_flow_lines.txt holds the flow's lines of each stage.

::

    placement: 16 channel repeaters moved, 22 drivers into the strip, 20 side-channel buffers
    tree stage: 59 far registers' leaf buffers; shifts u_corner_turn 15 ps (1 buffer, 18.4 ps),
        u_lane0 240 ps (16 buffers, 243.8 ps); setup +0.47 ps, hold +16.74 ps on estimates
    stall loop pins at the tree stage, from the partition's mean (budget):
        conflict at the corner turn's pin  lane0 41.1, lane1 8.8, lane2 84.6, lane3 9.0 (100)
        stall at the lane's pin            lane0 349.0, lane1 381.4, lane2 305.5, lane3 381.2 (483.8)
    global route: no overflow
    detailed routing: 7,482, 1,069, 739, 24, 1, 1, 1 violations (iterations 0 to 6)
    swap: setup -45.9 -> +21.3 ps, hold -13.8 -> -9.5 ps, 185 cells
    round 1: read +19.7 / -9.5 ps; 19 slew buffers, 289 hold buffers; +19.7 / +25.0 ps on estimates;
        904 cells new, resized or moved, 892 nets; detailed routing 1,955, 191, then a pin without
        access point (FLW-0975) and again 7,224, 1,240, 1,039, 169, 176, 166, 166
    round 2: read -8.8 / -3.3 ps on round 1's extraction; 9 slew buffers, 79 hold buffers;
        +5.3 / +25.0 ps on estimates; 494 cells, 483 nets; detailed routing 1,134, 123, 117, 1, 0
    final report: setup +9.16 ps, hold +7.62 ps

The build s10 (section 2), with the same tree and no channel split, read
-206.6 ps before its swap; with the split, u_sequencer's pass_start reaches
the lanes through a buffer at each inner channel's mouth and the routed top
read -45.9 ps before its swap. With the leaf buffers built at the tree
stage, the first round added none, and its detailed routing began at 1,955
violations, where the rounds of run record 019 and build s10 began at
10,346 and 9,635. It still stopped at 166 after its six iterations, shorts
between cell pins on M2 in the strip; the second round's routing cleared
them. route_cleanup.tcl (routing again of the nets that the last round's
report names, up to 20 iterations) was written after the first round
stopped and is in the flow from commit b300351 (in that commit it stopped
on a report without markers, 'return' outside a procedure; mended in the
next); this build did not run it as a stage (its second round left no
marker). It was run on this top's routed database with three reports: one
that names a net missing from the database (FLW-0954, exit 2), none
(FLW-0952, exit 2), and one without markers (exit 0, the database left
unwritten), and on a copy of that database with a report that names
pass_start: 1 net lost its wires, detailed routing ended at 0 violations,
exit 0.

A sign-off run of the routed top with --only slack,clocks,electrical,macros,routing
(build/signoff/noe_top.quick) passed slack (setup +7.2 ps at SS, hold
+9.2 ps at FF), slew and capacitance, the macros' views and routing, each
under its old pending row, and failed port skew: 67.2 ps at SS against
44.4 ps at 79 of 888 port registers (u_stream_out.stage_data[46] at 782.7
ps against the mean 715.5 ps), 60.9 ps at TT, 57.6 ps at FF. The tree stage
builds the leaf buffers after the free-running registers' chain was set,
and feeds them from the leaf net itself, so that the stream registers
behind them gain a stage: the first round read the free-running registers
138.8 ps before the gated ones, where the chain had been set to at most
110 ps. The rows of slack, electrical and macros were removed and the
clocks row written again before the whole runs.

5 Revision B's lane
-------------------

``make eco-noe_lane`` with the ECO scripts that commit 76fbee0 holds (not
yet committed when the run began), on run record 019's routed lane
(build s10): the first pass as in run record 019 (176 cells added, 38 of
revision A resized, 1 moved, 409 nets routed; detailed routing 808, 36, 31,
0), its extraction (eco_extract.tcl), and the second pass on it:

::

    FLW-0994 694 cells may be resized on the new cones' fan-in
    FLW-0996 before sizing: worst slack -9.1 ps, through the new cones -9.1 ps at SS
    FLW-0997 after sizing: worst slack 4.3 ps, through the new cones 22.8 ps at SS
    FLW-0985 second pass: 12 cells resized, 0 moved
    FLW-0986 30 nets to route; detailed routing 87, 0

The second pass read the cone that sign-off had failed at -9.1 ps (run
record 019) at the same -9.1 ps. ``signoff run --record``: SIGNOFF PASS, 29
items (setup +4.3 ps at SS, hold +11.8 ps at FF, port skew 42.2 ps, IR
0.90%, 176 cells added and 1 moved against 500, 44 resized, 442 nets
rerouted, frozen items and equivalence pass; the pending row of run record
019 was removed before the run). ``signoff run --release``
(build/signoff/noe_lane_half_even.release): SIGNOFF PASS, 30 items. Both
runs' lines: runs/reports/signoff_020_noe_lane_half_even.txt and
signoff_020_noe_lane_half_even_release.txt.

6 The stall loop on the routed levels
-------------------------------------

``make checks-flat`` on the routed top of build s10b and the partitions of
run record 019 (runs/reports/flat_timing_020_final.txt):

::

    Budget row                                   budget  run 018 routed  run 019 tree  run 020 routed
    Lane conflict pin, from the lane's mean      80      63              49            58
    Corner turn conflict pins, from its mean     100     132 FAIL        167 FAIL      55
    Corner turn stall pins, from its mean        330     295             277           231
    Lane stall pin, from the lane's mean         483.8   394             281           325
    Lane, stall pin to enables, with setup       330     279             220           280
    Loop slack, derated                          0       +70.7           +270.1        +161.0

    Mean register clock arrival, nominal (ps): u_lane0 645.7, u_lane1 677.5, u_lane2 685.6,
    u_lane3 677.7, u_corner_turn 748.2

Every row passes. The tree stage's estimate of the same pins (section 4)
put lane 2's conflict at the corner turn's pin 84.6 ps from the corner
turn's mean, and the routed levels read the worst at 55 ps (lane 0); the
top now clocks the corner turn after the lanes (its mean 62.6 to 102.5 ps
after theirs), where run record 018 clocked lane 2 68.7 ps after it. Run
record 019's tree-stage figures were measured without wire parasitics,
which leave out most of the corner turn's own insertion; the routed figures
here and the top's tree stage both count it.

Flat setup +2.55 ps (func, SS) and +175.8 ps (shift, SS). Flat hold
-1.66 ps at FF in both modes at 3 endpoints, the lanes' results into the
corner turn's unload registers (u_lane0/u_result.g_slice[0].slice_q[31] to
u_corner_turn/g_unload[0].unload_group[31], -0.98 ps and -0.51 ps at two
more), where the top's own run on the partitions' views reads hold +9.2 ps.
The check's planted fault (the corner turn's mean clock taken 40 ps
earlier, which must fail the conflict-pin row) no longer failed it: the row
read 95 ps. The plant is now 100 ps, and the planted report reads 155 ps
against 100, FAIL (make checks-flat's negative run).

7 Sign-off runs
---------------

``signoff run --record`` of the partitions at commit aab5911, revision B's
lane's at 76fbee0 (its ``--release`` run at 8357270), the top's and
revision B's top's at b300351; the top's and revision B's top's runs read the pending
rows for those levels that commit 519cc43 holds, written before the runs
from the run of section 4:

::

    noe_lane              SIGNOFF PASS, 27 items (release run of run record 019: PASS, 28)
    noe_corner_turn       SIGNOFF PASS, 27 items (release run of run record 019: PASS, 28)
    noe_lane_half_even    SIGNOFF PASS, 29 items; --release: SIGNOFF PASS, 30 items
    noe_top               SIGNOFF OPEN, 27 items pass; open: ir, clocks
    noe_top_half_even     stopped in its drc item at the end of the session: 25 items pass, clocks and ir open

The top: setup +7.2 ps at SS, hold +9.2 ps at FF, clock slew 41.4 ps at TT,
slew and capacitance, macros, routing, LVS and DRC pass; port skew 67.2 ps
(open, section 4); ir open under its 'tool:' row, which was tried again
with signoff 1.6d: 4.09% on VDD at u_lane2 and 3.74% on VSS at u_lane1, each partition still one node. The runs' lines:
runs/reports/signoff_020_*.txt.

Own checks on the routed top: floorplan PASS (utilization of the strip
84.6%, outline 1.9998:1, no top shape on the reserved M7 tracks; the
planted M7 shape caught), scan shift PASS (4,783 flops in 8 chains; the
planted swap in chain 44 caught, runs/reports/scan_shift_020_noe_top_route.txt),
the top's drop at the partitions' pins: PASS (top at most 1.41% at the partitions' pins, VDD at u_lane0, and 1.30% at its own cells; the sum with each partition's own drop at most 2.31%; the planted tenfold partition power fails it, runs/reports/ir_top_020_route.txt).

8 Views
-------

``make views-LEVEL`` with the level's database held (``-o``), after its
sign-off run: the corner turn (its views of run record 019 predated its fourth round), the lane, revision B's lane and the top, into build/views/LEVEL/, each with its new LEVEL_clock.txt. Revision B's top's were not made, since its sign-off run did not finish.

9 Not done
----------

- The single ``make signoff`` from an empty folder with these scripts, and
  ``make release``; the partitions were not made again (section 1).
- Port skew at the top (section 4): feeding the tree stage's leaf buffers
  from the net ahead, and building them before the free-running chain is
  set, has not been written or run.
- Flat hold -1.66 ps (section 6).
- The corner turn's utilization (48.1% against 46% +-2).
