# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table, doc/integration.rst the datasheet for chip
integration.

The routed top of runs/018, drawn by flow/lib/placement_picture.py from its final database
(partitions in blue, the top's own cells in grey, in the south strip and the channels); the top of
runs/019 did not reach its final database:

![Routed top](runs/images/noe_top_route.png)

## Status

Closed: the second review's cases on the register ring, the M7 track check of the second review,
the trial netlist, and the first full pass. Open: closure to `SIGNOFF PASS` at every level, and
revision B with its release 1.0, which has not been made. The lane and the corner turn are signed
off (`SIGNOFF PASS` in their release runs, 28 items each); revision B's lane and the top are not, so
the design is not signed off.

The partitions' figures come from run record 019, the first build of these scripts from an empty
folder, at 8 threads: the partitions were made by `make flow-noe_lane-abstract
flow-noe_corner_turn-abstract` with the partition inputs of commit 71b040e (no later commit changes
them), their third repair round by make at commit ef1c098, and their whole `signoff run --record`,
the lane's `signoff run --release`, the revision B ECO and its run at commit 8abaf5b, and the
corner turn's fourth round (in sign-off's functional mode), its final stage and runs at commit
968f3f5, by flow.mk's recipe commands outside make (run record 019 says why). make redid no
partition stage between these steps but the third repair round that flow.mk added (its stamps
compare content); a first make of the fourth round redid both partitions' early stages before it
was stopped, so this build folder can't be continued by make. The top of that build stopped: its
global route twice stopped on overflow over the corner turn (the second change to the top's
placement script, commit 8abaf5b, cleared it), and then the detailed routing of its first repair
round stayed at about 2,090 violations for three iterations and was stopped. The top's figures
below are therefore still those of run record 018, on the partitions of that build. The single `make
signoff` of the plan did not run through: signoff refuses `--record` with `--release` (the Makefile
now keeps them apart, `make release`). runs/signoff.csv holds the runs' figures. Every miss is
listed in signoff/pending with its figure and cause. The top's ir item is pending as a fault of the
tool ('tool:'): sign-off lumps each partition into one node, and the project's own check
checks/ir_top stands in for it. Figures on the typical-only bank view (bank paths, power, IR drop)
are estimates.

What changed since run record 018: the lane and the corner turn take three repair rounds after
routing, and the corner turn a fourth in the functional mode as sign-off reads it (scan ports
timed), the corner turn repairs hold to the specification's 6 ps margin, the top's free-running
registers lead its gated ones by at most 110 ps (three more delay buffers), the top's far-leaf
buffers hang on their own leaf nets, the top places its channel repeaters in the channel beside the
corner turn and the loads of a partition pin's cross-die nets in the strip, and the stall loop
budget is stated as the partitions' port budgets at each pin (specification 5.3).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Verdict, revision A | `SIGNOFF PASS` | lane `SIGNOFF PASS` (release run, 28 items); corner turn `SIGNOFF PASS` (release run, 28 items, after its fourth repair round); top `SIGNOFF FAIL` in runs/018 (23 pass), not run in runs/019 | `signoff run`, runs/019 and runs/018 |
| Verdict, revision B | `SIGNOFF PASS` | lane `SIGNOFF FAIL` (28 pass; slack: -9.1 ps at 1 endpoint of a new rounding cone, its pending row added after the run); top not run | `signoff run`, runs/019 |
| Setup at SS, sign-off | 0 | lane +5.1 ps (was -3.8 ps at 5 result outputs), corner turn +9.3 ps (-2.7 ps at scan_out[7] before its fourth round), top -16.1 ps (runs/018) | `signoff run`, runs/019 |
| Hold at FF, sign-off | 0 | lane +11.7 ps, corner turn +6.2 ps (hold margin 6 ps, was 12), top +17.4 ps (runs/018) | `signoff run`, runs/019 |
| Port skew at SS | 44.4 ps | lane 42.3 ps, corner turn 29.8 ps, top 58.6 ps (runs/018) | `signoff run`, runs/019 |
| Clock slew at TT | 60 ps | lane 26.6 ps, corner turn 27.8 ps, top passes (runs/018) | `signoff run`, runs/019 |
| Slew at SS | 320 ps | lane 258.6 ps, corner turn 288.2 ps (7 misses after two rounds, none after three), top 572 ps at 3 pins (runs/018) | `signoff run`, runs/019 |
| Setup and hold, flat; stall loop | 0; port budgets at each partition pin (specification 5.3) | not run on runs/019 (no routed top); on runs/018's routed levels: setup -7.95 ps, hold -11.48 ps, loop +70.7 ps derated, every pin budget met but the corner turn's conflict pins (132 ps against 100, lane 2 clocked 68.7 ps after the corner turn); on runs/019's tree stage 167 ps against 100 | checks/flat_timing, runs/019 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Synthesized cells, lane / corner turn / top own | at most 1.5 times 44,000 / 40,000 / 20,000 | 40,133 / 9,762 / 11,777 (routed, taps aside: 51,381 / 13,956; the top not counted) | `signoff run` size item, flow/lib/cell_census.py, runs/019 |
| Hold buffers, lane / corner turn | (utilization) | 2,856 / 1,235 (1,942 in the corner turn of runs/018) | flow/lib/cell_census.py, runs/019 |
| Utilization, lane / corner turn | 52% / 46% (+-2 points) | 52.3% / 48.1% (open) | floorplan check on the routed levels, runs/019 |
| SLVT share | 32% | lane 13.1%, corner turn 1.6% | floorplan check, runs/019 |
| Outline, die area | 2:1 within one 0.048 um step, at most 152,000 um2 | 541.104 x 270.576 um (height 0.024 um from 2:1), 146,410 um2 | floorplan check, specification 11.1 |
| Static IR drop, partition share | 1.0% | lane 0.90%, corner turn 0.80% | `signoff run`, runs/019 |
| Static IR drop, top share / top plus partition | 2.0% / 3.0% | own check on runs/018: top at most 1.40% at the partitions' pins, sum at most 2.31%, pass; sign-off's ir reads 4.09% at one node per partition (pending, 'tool:') | checks/ir_top, runs/018 |
| Router violations, DRC, LVS | none | lane, corner turn and revision B's lane: 0 router violations, DRC and LVS pass (stock-rule markers aside); top: pass in runs/018 | `signoff run`, runs/019 |
| Bench, coverage, mutants | pass, release bars on the own bench | pass at every level; the lane's release run passes its bars | CI, `signoff run --release`, runs/019 |
| Revision B ECO, cells added plus moved | 500 | 177 (176 added, 1 moved, 38 resized); clock tree, ports, pins and outline unchanged; equivalence with the resynthesized revision B RTL proved | `signoff run` of noe_lane_half_even, runs/019 |

## Open

Open items stand in signoff/pending with their figures. The rows of the project's own checks have
keys without a colon; the floorplan check reads its rows (a row may hold for one stage's database)
and fails on a listed item that passes, and the flat timing row is kept by hand. By class:

- The top of runs/019. Its first repair round after routing changed 650 cells and 626 nets, and
  detailed routing then stayed at 2,092 violations (1,019 shorts, 623 end-of-line keep-outs) for
  three iterations, most of them in the strip from 160 to 320 um east and below 40 um, around the
  west inner channel's mouth; the run was stopped there. Why it did not converge, where run
  record 018's first round went from 7,305 to 96 in three iterations, was not traced: the new
  placement rules put repeaters and cross-die loads in that area, and the round's hold buffers
  land there too. Its global route passed with no overflow after the two placement fixes, and its
  tree stage ended at -0.07 ps of setup and +3.2 ps of hold on estimates.
- Setup. Revision B's lane misses by 9.1 ps at one endpoint through a new rounding cone, which
  the ECO sized on placement estimates (+38.3 ps there). The corner turn's -2.7 ps at scan_out[7]
  lay on a path that its SDC leaves to the shift mode when the flow reads it; its fourth round,
  in the functional mode as sign-off reads it, closed it. The lane's SDC and the top's hold the
  same false paths, and no such miss showed there. The top's -16.1 ps of
  runs/018 (s_axis_tuser to the cycle count, its free-running registers early) awaits a routed top
  with the 110 ps lead.
- Clock trees: the partitions pass (the lane's port skew 42.3 ps against 44.4). The top's 58.6 ps
  of runs/018 awaits a routed top.
- Slew: the top's three strip nets of runs/018 (572 ps), repeaters that routing took around lane 2;
  the placement rule for them is in the build that stopped.
- Utilization: the routed corner turn uses 48.1% of its core against 46% +-2 with 1,235 hold
  buffers at the 6 ps margin; a wider corner turn in a new 2:1 outline is what is left.
- IR drop at the top: sign-off's ir reads 4.09% at one node per partition (tool, see above).
- Flat timing and the stall loop: the budget table states each partition's port budget at its
  pins, as the SDC does (specification 5.3), and checks/flat_timing judges those rows. On runs/018's
  routed levels every row passes but the corner turn's conflict pins (132 ps against 100), because
  the top clocks lane 2 68.7 ps after the corner turn (specification 9.4), while the loop keeps
  +70.7 ps of derated slack; the top's choice of the partitions' clock offsets does not yet see the
  per-pin budgets. Flat setup -7.95 ps and hold -11.48 ps there (inside lane 2, a scan path that
  the lane alone holds at +3.2 ps).
- Revision B: the ECO keeps every frozen item and 177 cells against 500; its lane fails on one
  path (above). The revision B top, the hand-off views of the top and release 1.0 were not made.
  The views of the lane and revision B's lane were made from runs/019 (make views-LEVEL); the
  corner turn's were made before its fourth round and are out of date.

Mutants that survive with the top-level bench alone, and why no test reaches them: those of the
lane and the corner turn act only during a stall, which the full design never has (specification
4.2), or change a value that is already settled (start flags with a reset value of 1, a beat index
without the start shortcut, a clock gate stuck open on an empty pipeline); the top's are a
core-clear synchronizer output, idle clock gates and a kernel write during reads. The extra
partition benches with forced stalls reach the stall arms.

## Release

Release 1.0 has not been made: of the five levels the lane and the corner turn pass (`signoff run
--release`, runs/019); revision B's lane does not, and the top of that build did not reach
sign-off. `make release`, after `make signoff`,
is the release run.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and pytest (installed by `.ci/run` from PyPI).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model and vectors, lock, bench, coverage and mutants of every level, the partitions through placement, the floorplan checks, the four-state reset simulation, scan shift of the placed partitions, early sign-off of every level |
| `make signoff` | every level of both revisions to GDS, the whole `signoff run --record` of each level (partitions first, revision B's lane beside the top's run), the own checks and the hand-off views (hours) |
| `make release` | `signoff run --release` of every level of both revisions into build/signoff/NAME.release, after `make signoff`, whose record it compares with (signoff takes the release bars in a run of their own) |
| `make views` | hand-off views of each level and revision in build/views/NAME/: GDS, LEF by shape, Liberty at SS, TT and FF, netlist, sign-off's SPEF at each corner, SDC of each mode (flow/views.mk; needs the level's sign-off run) |
| `make checks` | the own checks on the routed levels: scan shift, four-state reset, floorplan targets, flat timing, placement IR estimate, the top's drop at the partitions' pins (after the sign-off runs, whose power it reads) |
| `make pictures-route` | pictures of the routed levels in runs/images (`make pictures`: the placed lane and top) |
| `make model` | model report, vector and twiddle table checks, model tests |
| `make flow-noe_lane-final` | lane synthesis to GDS (also `noe_corner_turn`, `noe_top`; stages synth, floorplan, place, cts, route, final); after detailed routing, a stage of its own on the routed database: the swap to SLVT cells and an ECO round (leaf buffers for far clock sinks, the free-running registers' delay chain, slew, hold and sizing repair, routing of what changed) on extracted wires, a second round on the first round's extraction at every level, a third at the lane and the corner turn, and at the corner turn a fourth in the functional mode as sign-off reads it (scan ports timed) |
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
| constraints/ | SDC by level and mode |
| flow/ | stage scripts, floorplans and settings of each level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| checks/ | the project's own checks: scan shift, four-state reset, flat timing, placement IR estimate, the top's IR drop at the partitions' pins |
| designs/ | design files of the levels for signoff, both revisions |
| eco/ | revision B: the rounding patch, the ECO scripts and their make targets |
| runs/ | run table, run records, runs/signoff.csv (the figures that sign-off's record check holds), pictures |
| doc/ | specification, interface, review table, integration datasheet |
