# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table, doc/integration.rst the datasheet for chip
integration.

The routed top of runs/020, drawn by flow/lib/placement_picture.py from its final database
(partitions in blue, the top's own cells in grey, in the south strip and the channels):

![Routed top](runs/images/noe_top_route.png)

## Status

Closed: the second review's cases on the register ring, the M7 track check of the second review,
the trial netlist, and the first full pass. Open: closure to `SIGNOFF PASS` at every level, and
revision B with its release 1.0, which has not been made. The lane, the corner turn and revision
B's lane are signed off (`SIGNOFF PASS` in their release runs); the top and revision B's top are
not (the top ends `SIGNOFF OPEN` with port skew and the tool's lumped IR drop open; revision B's top's run had passed 25 items with the same two open when it was stopped in its DRC item at the end of this session), so the design is not signed off.

Where the figures come from. The partitions are those of run record 019, the first build of
these scripts from an empty folder, at 8 threads (partition inputs of commit 71b040e, their third
repair round at ef1c098, the corner turn's fourth round at 968f3f5); their `signoff run --record`
was made again at commit aab5911 (run record 020), since their runs of run record 019 had failed
only on pending rows that were removed after those runs; their release runs are those of run
record 019. Revision B's lane, the top and revision B's top come from run record 020, in a copy of
that build folder: revision B's ECO with the scripts of commit 76fbee0 (`make eco-noe_lane`, with
its new second pass), the top by `make -f flow/flow.mk flow-noe_top-final` with the partitions' views held
(placement at 8357270 with the placement script of aab5911, the tree stage onward at aab5911),
revision B's top by `make eco-noe_top`; revision B's lane's sign-off runs at 76fbee0 and
8357270, the top's and revision B's top's and the flat timing check at b300351 (0b5412e, which
changes route_cleanup.tcl alone, for the flat check), the top's with the pending rows that commit
519cc43 holds; the flat check's planted report was made again with the 100 ps plant of 519cc43. The single `make signoff` from an empty folder has not been run with these
scripts: the partitions have not been made again since run record 019 (three shared scripts changed
without changing what they do for the partitions, run record 020 section 1), and the top's
route-cleanup stage (route_cleanup.tcl, commit b300351) did not run in this build, whose second
repair round left no router marker. runs/signoff.csv holds the runs' figures. Every miss is listed
in signoff/pending with its figure and cause. The top's ir item is pending as a fault of the tool
('tool:'): sign-off lumps each partition into one node, and the project's own check checks/ir_top
stands in for it. Figures on the typical-only bank view (bank paths, power, IR drop) are estimates.

What changed since run record 019: the top's cells keep placement padding (two sites in global
placement, one in legalization and in the repair rounds); a net across the corner turn whose
driver sits midway in the strip drives each side channel through a buffer of its own (u_sequencer's
pass_start had taken 634 um of M2 and M3 over the die's north margin, -206.6 ps); the top builds its
far registers' leaf buffers at the tree stage instead of in the first repair round (whose detailed
routing had stayed at 2,092 and 2,271 markers); the repair rounds move only the cells that they add;
the top's partition clock shifts take the stall loop's pin budgets as rows (each partition's mean
clock from its view, LEVEL_clock.txt) and are chosen by leximin; revision B's ECO sizes its cones
again on its own extraction; the flat check's planted fault is 100 ps (at 40 ps it no longer
failed the conflict-pin row, which now reads 55 ps).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Verdict, revision A | `SIGNOFF PASS` | lane `SIGNOFF PASS` (record run, 27 items; release run of runs/019, 28 items); corner turn `SIGNOFF PASS` (record run, 27 items; release run of runs/019, 28 items); top `SIGNOFF OPEN` (27 pass; open: clocks, port skew 67.2 ps; ir, pending as a fault of the tool) | `signoff run`, runs/020 and runs/019 |
| Verdict, revision B | `SIGNOFF PASS` | lane `SIGNOFF PASS` (record run, 29 items; release run, 30 items); top run stopped in its drc item at the end of the session: 25 items pass (frozen, equivalence, slack, routing, LVS among them), clocks and ir open as at the top; drc, levels, goals and record not reached | `signoff run`, runs/020 |
| Setup at SS, sign-off | 0 | lane +5.1 ps, corner turn +9.3 ps, revision B's lane +4.3 ps, top +7.2 ps | `signoff run`, runs/019 and runs/020 |
| Hold at FF, sign-off | 0 | lane +11.7 ps, corner turn +6.2 ps (hold margin 6 ps), revision B's lane +11.8 ps, top +9.2 ps | `signoff run`, runs/019 and runs/020 |
| Port skew at SS | 44.4 ps | lane 42.3 ps, corner turn 29.8 ps, revision B's lane 42.2 ps, top 67.2 ps (open: 79 of 888 port registers) | `signoff run`, runs/019 and runs/020 |
| Clock slew at TT | 60 ps | lane 26.6 ps, corner turn 27.8 ps, top 41.4 ps | `signoff run`, runs/019 and runs/020 |
| Slew at SS | 320 ps | lane 258.6 ps, corner turn 288.2 ps, top passes (572 ps in runs/018) | `signoff run`, runs/019 and runs/020 |
| Setup and hold, flat; stall loop | 0; port budgets at each partition pin (specification 5.3) | setup +2.55 ps (SS), hold -1.66 ps (FF, 3 endpoints of the lanes' results into the corner turn, open); every stall loop row passes: lane conflict pin 58 ps (80), corner turn conflict pins 55 ps (100), its stall pins 231 ps (330), lane stall pin 325 ps (483.8), stall pin to enables 280 ps (330), loop +161.0 ps derated | checks/flat_timing, runs/020 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Synthesized cells, lane / corner turn / top own | at most 1.5 times 44,000 / 40,000 / 20,000 | 40,133 / 9,762 / 11,777 (routed, taps aside: 51,381 / 13,956; the top not counted) | `signoff run` size item, flow/lib/cell_census.py, runs/019 |
| Hold buffers, lane / corner turn | (utilization) | 2,856 / 1,235 | flow/lib/cell_census.py, runs/019 |
| Utilization, lane / corner turn | 52% / 46% (+-2 points) | 52.3% / 48.1% (open) | floorplan check on the routed levels, runs/019 |
| SLVT share | 32% | lane 13.1%, corner turn 1.6% | floorplan check, runs/019 |
| Outline, die area | 2:1 within one 0.048 um step, at most 152,000 um2 | 541.104 x 270.576 um (height 0.024 um from 2:1), 146,410 um2 | floorplan check, specification 11.1 |
| Static IR drop, partition share | 1.0% | lane 0.90%, corner turn 0.80%, revision B's lane 0.90% | `signoff run`, runs/019 and runs/020 |
| Static IR drop, top share / top plus partition | 2.0% / 3.0% | own check: top at most 1.41% at the partitions' pins (VDD at u_lane0), sum at most 2.31%, pass; sign-off's ir reads 4.09% at one node per partition (pending, 'tool:') | checks/ir_top, runs/020 |
| Router violations, DRC, LVS | none | lane, corner turn, revision B's lane: 0 router violations, DRC and LVS pass (stock-rule markers aside); top 0 router violations, DRC and LVS pass | `signoff run`, runs/019 and runs/020 |
| Bench, coverage, mutants | pass, release bars on the own bench | pass at every level; the partitions' and revision B's lane's release runs pass their bars | CI, `signoff run --release`, runs/019 and runs/020 |
| Revision B ECO, cells added plus moved | 500 | 177 (176 added, 1 moved, 44 resized in two passes); clock tree, ports, pins and outline unchanged; equivalence with the resynthesized revision B RTL proved | `signoff run` of noe_lane_half_even, runs/020 |

## Open

Open items stand in signoff/pending with their figures. The rows of the project's own checks have
keys without a colon; the floorplan check reads its rows (a row may hold for one stage's database)
and fails on a listed item that passes, and the flat timing row is kept by hand. By class:

- Port skew at the top: 67.2 ps at SS against 44.4 ps (u_stream_out.stage_data[46] 67 ps after
  the port registers' mean; 60.9 ps at TT, 57.6 ps at FF). The tree stage builds the far
  registers' 59 leaf buffers, fed from the leaf net itself, after the free-running registers'
  chain was set: the stream registers behind them gain a stage, and the first round read the
  free-running registers 138.8 ps before the gated ones where the chain had set at most 110 ps.
  Feeding those buffers from the net ahead at the tree stage, before the chain is set, is what is
  left; it has not been run. Revision B's top shares it.
- Flat hold: -1.66 ps at FF at 3 endpoints of the lanes' results into the corner turn's unload
  registers, where the top's own timing on the partitions' views reads +9.2 ps. Flat setup and
  every stall loop row pass.
- Utilization: the routed corner turn uses 48.1% of its core against 46% +-2 with 1,235 hold
  buffers at the 6 ps margin; a wider corner turn in a new 2:1 outline is what is left.
- IR drop at the top: sign-off's ir lumps each partition into one node (tool, see above).
- The build: one `make signoff` from an empty folder with these scripts, then `make release`.
- Hand-off views: built for the lane, the corner turn, revision B's lane and the top from the databases of run record 020 (make views-LEVEL); revision B's top's need its finished sign-off run.

Mutants that survive with the top-level bench alone, and why no test reaches them: those of the
lane and the corner turn act only during a stall, which the full design never has (specification
4.2), or change a value that is already settled (start flags with a reset value of 1, a beat index
without the start shortcut, a clock gate stuck open on an empty pipeline); the top's are a
core-clear synchronizer output, idle clock gates and a kernel write during reads. The extra
partition benches with forced stalls reach the stall arms.

## Release

Release 1.0 has not been made: of the five levels the lane, the corner turn and revision B's lane
pass `signoff run --release` (runs/019 and runs/020); the top and revision B's top do not reach
`SIGNOFF PASS` (port skew, above). `make release`, after `make signoff`, is the release run.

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
| `make views` | hand-off views of each level and revision in build/views/NAME/: GDS, LEF by shape, Liberty at SS, TT and FF, netlist, sign-off's SPEF at each corner, SDC of each mode, the mean register clock arrival (NAME_clock.txt) (flow/views.mk; needs the level's sign-off run) |
| `make checks` | the own checks on the routed levels: scan shift, four-state reset, floorplan targets, flat timing, placement IR estimate, the top's drop at the partitions' pins (after the sign-off runs, whose power it reads) |
| `make pictures-route` | pictures of the routed levels in runs/images (`make pictures`: the placed lane and top) |
| `make model` | model report, vector and twiddle table checks, model tests |
| `make flow-noe_lane-final` | lane synthesis to GDS (also `noe_corner_turn`, `noe_top`; stages synth, floorplan, place, cts, route, final); after detailed routing, a stage of its own on the routed database: the swap to SLVT cells and an ECO round (leaf buffers for far clock sinks, the free-running registers' delay chain, slew, hold and sizing repair, routing of what changed) on extracted wires, a second round on the first round's extraction at every level, a third at the lane and the corner turn, and at the corner turn a fourth in the functional mode as sign-off reads it (scan ports timed); at the top, routing again of the nets that the last round left with markers |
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
