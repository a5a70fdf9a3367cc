# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table, doc/integration.rst the datasheet for chip
integration.

The routed top of runs/023, which runs/024 built again to the same final database, drawn by
flow/lib/placement_picture.py from that database
(partitions in blue, the top's own cells in grey, in the south strip and the channels):

![Routed top](runs/images/noe_top_route.png)

## Status

Closed: the second review's cases on the register ring, the M7 track check of the second review, the
trial netlist, the first full pass, the top's port skew, flat timing across the hierarchy, the
single build of every level from an empty folder, the documents' kernel frame order, kernel
frame end, reset, ring and status timing, revision B's own checks, and the sign-off gate's exit
status in a complete `make signoff`. Open: closure to `SIGNOFF PASS` at every level, and release
1.0, which has not been made. The lane, the corner turn and revision B's lane are signed off
(`SIGNOFF PASS` in their record runs of run record 027 and their release runs of run record 024);
the top and revision B's top are not: each ended `SIGNOFF OPEN` in its record run of run record
027, with every item passing but the tool's lumped IR drop (27 and 29 items pass), which stays
open as a fault of the tool, so the design is not signed off. The corner turn's utilization is
open (48.1% against 46% +-2). The project's own checks pass on the routed levels of both
revisions, flat timing, scan shift and floorplan targets of revision B's lane and top among them
(run record 027). `make signoff` exits non-zero when a level's run ends `SIGNOFF FAIL` or an own
check fails: from an empty folder it ran to its end with status 0, and again with a planted
failing check it exited non-zero (run record 027, section 4).

Where the figures come from. The sign-off figures, the top's drop check and the utilization come
from run record 027; the flat timing and SLVT rows name run record 026, which ran the same checks
on the same databases (run record 027 repeated their verdicts, and the loop slack, +196.2 ps and
+195.3 ps): one `make -j3 signoff` at 1e3a7be from an empty folder on a new machine (14:36 to
about 20:00 UTC, 8 threads a flow step, signoff's `-j 4`), which made every level of both
revisions byte for byte as in run records 024 to 026, ran each level's `signoff run --record`
(runs/signoff.csv unchanged) and the own checks of both revisions, wrote every level's views and
exited 0. In that folder signoff found no locked limits beside the checkout until 18:19, so the
lock item was not applicable in four of the five record runs (revision B's top's compares them);
`signoff run --only lock` of the other four passed, and CI's `make lock` compares them at every
landing. The release runs are those of run record 024, on the databases that run record 027
made again byte for byte. Every miss is listed in signoff/pending with its figure and cause. The top's ir item is
pending as a fault of the tool ('tool:'): sign-off lumps each partition into one node, and the
project's own check checks/ir_top stands in for it. Figures on the typical-only bank view (bank
paths, power, IR drop) are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Verdict, revision A | `SIGNOFF PASS` | lane `SIGNOFF PASS` (record run of runs/027, 26 items, lock not applicable there; release run of runs/024, 28 items); corner turn `SIGNOFF PASS` (record run of runs/027, 26 items, lock as the lane; release run of runs/024, 28 items); top `SIGNOFF OPEN` (27 pass, lock as the lane; open: ir, pending as a fault of the tool) | `signoff run`, runs/027 |
| Verdict, revision B | `SIGNOFF PASS` | lane `SIGNOFF PASS` (record run of runs/027, 28 items, lock not applicable there; release run of runs/024, 30 items); top `SIGNOFF OPEN` (29 pass, frozen, equivalence, clocks, DRC, LVS, levels and goals among them; open: ir, as at the top) | `signoff run`, runs/027 |
| Setup at SS, sign-off | 0 | lane +5.1 ps, corner turn +9.3 ps, revision B's lane +4.3 ps, top +8.9 ps (s_axis_tuser to u_stream_in.beat_count[0]; the partitions' inputs with the clocks' setup uncertainty) | `signoff run`, runs/027 |
| Hold at FF, sign-off | 0 | lane +11.7 ps, corner turn +6.2 ps (hold margin 6 ps), revision B's lane +11.8 ps, top +20.0 ps (with 22 ps of hold uncertainty at the corner turn's clock pin) | `signoff run`, runs/027 |
| Port skew, every corner | 44.4 ps | lane 42.3 ps, corner turn 29.8 ps, revision B's lane 42.2 ps (SS); top 36.6 ps at the worst corner, every corner and mode passing (41.4 ps in runs/022) | `signoff run`, runs/027 |
| Clock slew at TT | 60 ps | lane 26.6 ps, corner turn 27.8 ps, top 53.8 ps (u_stream_out.stage_data[266], moved onto another leaf of its gate by the port balance; 35.0 ps in runs/022) | `signoff run`, runs/027 |
| Slew at SS | 320 ps | lane 258.6 ps, corner turn 288.2 ps, top 278.7 ps (_15882_/Y) | `signoff run`, runs/027 |
| Setup and hold, flat; stall loop | 0; port budgets at each partition pin (specification 5.3) | pass at both revisions. Revision A: setup +8.90 ps (SS), hold +6.15 ps (FF), the top's port budgets counted from its own registers as in its sign-off; lane conflict pin 48 ps (80), corner turn conflict pins 40 ps (100), corner turn stall pins 208 ps (330), lane stall pin 273 ps (483.8), stall pin to enables 281 ps (330), loop +196.2 ps derated; hold at partition crossings at least +17.05 ps. Revision B: setup +8.90 ps, hold +6.15 ps, lane conflict pin 49 ps, stall pin to enables 282 ps, loop +195.3 ps, crossings at least +17.16 ps, the other rows as revision A | checks/flat_timing, runs/026 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Synthesized cells, lane / corner turn / top own | at most 1.5 times 44,000 / 40,000 / 20,000 | 40,133 / 9,762 / 11,777 (routed, taps aside: 51,381 / 13,956; the top not counted) | `signoff run` size item, flow/lib/cell_census.py, runs/024 |
| Hold buffers, lane / corner turn | (utilization) | 2,856 / 1,235 | flow/lib/cell_census.py, runs/024 |
| Utilization, lane / corner turn | 52% / 46% (+-2 points) | 52.3% / 48.1% (open); revision B's lane 52.4% | floorplan check on the routed levels, runs/027 |
| SLVT share | 32% | lane 13.1%, corner turn 1.6%, top 0.3%; revision B's lane 13.1%, revision B's top 0.3% | floorplan check, runs/026 |
| Outline, die area | 2:1 within one 0.048 um step, at most 152,000 um2 | 541.104 x 270.576 um (height 0.024 um from 2:1), 146,410 um2 | floorplan check, specification 11.1 |
| Static IR drop, partition share | 1.0% | lane 0.90%, corner turn 0.80%, revision B's lane 0.90% | `signoff run`, runs/027 |
| Static IR drop, top share / top plus partition | 2.0% / 3.0% | own check: top at most 1.41% at the partitions' pins (VDD at u_lane0), sum at most 2.31%, pass (planted tenfold partition power caught); sign-off's ir reads 4.09% at one node per partition (pending, 'tool:') | checks/ir_top, runs/027 |
| Router violations, DRC, LVS | none | lane, corner turn, revision B's lane: 0 router violations, DRC and LVS pass (stock-rule markers aside); top and revision B's top 0 router violations, DRC and LVS pass | `signoff run`, runs/027 |
| Bench, coverage, mutants | pass, release bars on the own bench | pass at every level; the partitions' and revision B's lane's release runs pass their bars; the top-level bench kills 28 of 30 mutants at the top at both revisions (three survivors listed below) | CI, `signoff run --release`, runs/024 |
| Revision B ECO, cells added plus moved | 500 | 177 (176 added, 1 moved, 44 resized in two passes); clock tree, ports, pins and outline unchanged; equivalence with the resynthesized revision B RTL proved | `signoff run` of noe_lane_half_even, runs/024 |

## Open

Open items stand in signoff/pending with their figures. The rows of the project's own checks have
keys without a colon; the floorplan check reads its rows (a row may hold for one stage's database)
and fails on a listed item that passes. By class:

- Utilization: the routed corner turn uses 48.1% of its core against 46% +-2 with 1,235 hold
  buffers at the 6 ps margin. A corner turn 4.32 um wider in a 545.424 x 272.688 um die used 46.5%
  (run record 024, section 2), but its sign-off failed on IR drop (1.14%, six clock buffers side
  by side at the register tree's root), port skew (60.2 ps at a register behind a far-leaf buffer)
  and slew (334 ps on a 98-load select net); the outline went back to run record 019's.
- IR drop at the top: sign-off's ir lumps each partition into one node (tool, see above; with
  signoff 1.6d in the record runs of run records 026 and 027: 4.09% on VDD at u_lane2, 3.74% on
  VSS at u_lane1, and 3.75% at revision B's top).
- Sign-off time: at signoff's `-j 4` (JOBS) the tops' DRC item takes about 95 minutes, and
  `make signoff` from an empty folder about five and a half hours (run record 027).
- Release 1.0: `make release` after `make signoff` runs the release bars, which take no pending
  row, so both tops end `SIGNOFF FAIL` on the tool's IR drop alone (runs/024, section 7).

Mutants of the lane and the corner turn that survive with the top-level bench alone act only during
a stall, which the full design never has (specification 4.2), or change a value that is already
settled (start flags with a reset value of 1, a beat index without the start shortcut, a clock gate
stuck open on an empty pipeline). The extra partition benches with forced stalls reach the stall
arms. At the top three mutants survive in both revisions. The table below gives the reasoning by
which no input sequence shows them at the ports; it is an argument from the RTL and the
specification, not a proof, and the mutants stay listed as survivors.

| Survivor | Why the ports cannot show it |
|---|---|
| The clock gate enable of a butterfly register in lane 2 or 3 (the twiddle index, a slice of stage 2) stuck at 1 | The gate's enable is the lane's advance, which is low only between passes and in idle, because no stall reaches the lanes. No valid word is in the pipeline then. The next stage takes the register's value only in the first cycle after such a gap, for an empty slot, whose result leaves with result_valid low. |
| The kernel store's port_read taken as 0 in the logic of port_write | The two differ only when a kernel beat is written during the pass 14 read. Kernel frames are taken only while no image frame is in progress, and a core reset clears the read, so a kernel write never meets it. |

Two survivors of the release runs of runs/022 are now caught in both revisions (release runs of
runs/023). The core_reset run
times reads against the end of the core's handshake clear (interface specification, section 3.2),
which catches the core-clear synchronizer output stuck at 0. The thresholds case holds a small
sample that makes a class misjudged in pass 3 change the output in revision B as well (testbench
vectors, section 2), which catches bit 12 of the constant in lane 2's
'component_value < -CLASS_ONE_LIMIT' inverted.

## Release

Release 1.0 has not been made. `make release-run-LEVEL` of every level ran in the folder of run
record 024 (the tops' beside their record runs): the lane, the corner turn and revision B's lane end `SIGNOFF
PASS` (28, 28 and 30 items); the top and revision B's top end `SIGNOFF FAIL` on the tool's lumped
IR drop alone (29 and 30 items pass), since a release run takes no pending row. Every other item
passes at the release bars, the mutants of the top-level bench among them (28 of 30 at the top at
both revisions, 26 of 30 in the lane, 27 of 30 in the corner turn and in revision B's lane). `make
release`, after `make signoff`, is the release run.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and pytest (installed by `.ci/run` from PyPI).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model and vectors, lock, bench, coverage and mutants of every level, the partitions through placement, the floorplan checks, the four-state reset simulation, scan shift of the placed partitions, early sign-off of every level |
| `make signoff` | every level of both revisions to GDS, the whole `signoff run --record` of each level (each top after its partitions' runs), the own checks of both revisions and the hand-off views, in one `make -k`; it exits non-zero when a level's run ends `SIGNOFF FAIL` or an own check fails, and a level whose run failed gets no views (hours; `SIGNOFF_KEEP_RUNS=1` keeps the last runs that wrote an exit status, runs the others and makes the checks again) |
| `make release` | `signoff run --release` of every level of both revisions into build/signoff/NAME.release, after `make signoff`, whose record it compares with (signoff takes the release bars in a run of their own) |
| `make views` | hand-off views of each level and revision in build/views/NAME/: GDS, LEF by shape, Liberty at SS, TT and FF, netlist, sign-off's SPEF at each corner, SDC of each mode, the mean register clock arrival (NAME_clock.txt) (flow/views.mk; needs the level's sign-off run, ended `SIGNOFF PASS` or `SIGNOFF OPEN`) |
| `make checks` | the own checks on the routed levels: scan shift, four-state reset, floorplan targets, flat timing, placement IR estimate, the top's drop at the partitions' pins (after the sign-off runs, whose power it reads); scan shift, floorplan targets and flat timing of revision B's lane and top (`make checks-half-even`) |
| `make pictures-route` | pictures of the routed levels in runs/images (`make pictures`: the placed lane and top) |
| `make model` | model report, vector and twiddle table checks, model tests |
| `make flow-noe_lane-final` | lane synthesis to GDS (also `noe_corner_turn`, `noe_top`; stages synth, floorplan, place, cts, route, final); after detailed routing, a stage of its own on the routed database: the swap to SLVT cells and an ECO round (leaf buffers for far clock sinks, the free-running registers' delay chain, slew, hold and sizing repair, routing of what changed) on extracted wires, a second round on the first round's extraction at every level, a third at the lane and the corner turn, and at the corner turn a fourth in the functional mode as sign-off reads it (scan ports timed); at the top, port registers far from their clock's mean moved onto a leaf nearer it in each round, and routing again of the nets that the last round left with markers |
| `make -f tb/bench.mk bench` | all top-level bench runs with Verilator |
| `make round-bench` | one rounding instance of each revision against tests/cases/rounding.hex (part of `make model`) |
| `make eco-noe_lane`, `make eco-noe_top` | revision B: the half-to-even ECO on the routed revision A lane, and the revision A top with the revision B lanes (eco/eco.mk) |
| `python3 model/noe_model.py --report` | schedule, layouts and conflict count per pass |

Each flow stage runs again when the content of its inputs changes, not their dates.

build/ holds every generated file; it starts empty in a fresh clone.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (noe_twiddle_rom.sv is generated by model/gen_twiddle.py) |
| tb/, tests/ | top-level bench, lane and corner-turn benches, simulation models; tests/cases holds vectors generated by model/gen_cases.py |
| model/ | bit-exact and stall-exact reference model and generators |
| constraints/ | SDC by level and mode; the top's uncertainty at the corner turn's clock pin (noe_partition_views.sdc) |
| flow/ | stage scripts, floorplans and settings of each level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| checks/ | the project's own checks: scan shift, four-state reset, flat timing, placement IR estimate, the top's IR drop at the partitions' pins |
| designs/ | design files of the levels for signoff, both revisions |
| eco/ | revision B: the rounding patch, the ECO scripts and their make targets |
| runs/ | run table, run records, report excerpts (written by runs/report_excerpt.py), runs/signoff.csv (the figures that sign-off's record check holds), pictures |
| doc/ | specification, interface, review table, integration datasheet |
