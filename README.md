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
(partitions in blue, the top's own cells in grey, in the south strip and the channels):

![Routed top](runs/images/noe_top_route.png)

## Status

Closed: the second review's cases on the register ring, the M7 track check of the second review,
the trial netlist, and the first full pass. Open: closure to `SIGNOFF PASS` at every level and
revision B with its release 1.0, which has not been made. The corner turn is signed off
(`SIGNOFF PASS`, 27 items); the lane and the top are not, so the design is not signed off.

The figures come from run record 018: `make -f flow/flow.mk` of each level and `signoff run
--record` of each level, on the build folder of run record 016 (a clean build of commit c11aaa8),
with the scripts of commit 7eb8d85 (the partitions' tree stage ran before commit 8dc63fc, whose change acts only on a level without banks). make redid the stages whose inputs changed: each partition from
its clock tree on, the top from its clock tree on. The top's synthesis, floorplan and placement are
those of run record 016, whose stamps hold the partitions' pins (unchanged), not their timing
views. After a fix that acts only on a level without banks, the tree stage's stamps of the lane
and the corner turn were written to the new script's checksum by hand (run record 018). No build
from an empty folder was made of these scripts. runs/signoff.csv holds the runs' figures. Every
miss is listed in signoff/pending with its figure and cause. The top's ir item is pending as a
fault of the tool ('tool:'): sign-off lumps each partition into one node, and the project's own
check checks/ir_top stands in for it. Figures on the typical-only bank view (bank paths, power,
IR drop) are estimates.

What changed since run record 016 (run record 018): each bank is clocked at the registers' mean
from the tree net that gives it (they came 128 to 144 ps late and cost the corner turn about 2,800
hold buffers), the free-running registers' delay chain is trimmed to the gated registers, a far
register's leaf buffer takes its old driver's place instead of adding a stage, the swap after
routing may give the clock gates their SLVT twins (all of a level together) when a gate's enable
fails, the ECO sessions read the constraints again on the extracted tree, and the swap and repair
rounds are a stage of their own on the routed database.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Verdict | `SIGNOFF PASS` | corner turn `SIGNOFF PASS` (27 items); lane `SIGNOFF OPEN` (26 pass, slack open); top `SIGNOFF FAIL`: its macros item fails (the top was placed on run record 016's corner-turn abstract) without a pending row; setup, clocks, slew and ir open | `signoff run`, runs/018 |
| Setup at SS, sign-off | 0 | lane -3.8 ps (5 of 143 result outputs; every internal path met, was -21.8 ps on 65 stall paths), corner turn +7.8 ps (was -6.4 ps), top -16.1 ps (30 endpoints, s_axis_tuser to the sequencer's cycle count; was -7.4 ps on 3) | `signoff run`, runs/018 |
| Hold at FF, sign-off | 0 | lane +3.2 ps, corner turn +10.8 ps, top +17.4 ps | `signoff run`, runs/018 |
| Port skew at SS | 44.4 ps | lane 43.0 ps (was 66.8), corner turn 37.0 ps (was 69.7), top 58.6 ps (96 registers; was 51.4 ps at 1) | `signoff run`, runs/018 |
| Clock slew at TT | 60 ps | lane 26.6 ps (was 72.5), corner turn 25.7 ps, top passes | `signoff run`, runs/018 |
| Slew at SS | 320 ps | lane and corner turn pass (the corner turn's 386 ps of runs/016 cleared), top 572 ps at 3 pins (was 562 ps at 1) | `signoff run`, runs/018 |
| Setup and hold, flat; stall loop | 0; budget table of specification 5.3 | setup -7.95 ps at SS, hold -11.48 ps at FF; stall loop +70.7 ps derated (was +122.5), with the flag-to-conflict segment 89 ps against 80, the channel from lane 0 84 ps against 20 and the flag clock 254 ps after the gates' against 40 | checks/flat_timing, runs/018 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Synthesized cells, lane / corner turn / top own | at most 1.5 times 44,000 / 40,000 / 20,000 | 40,133 / 9,762 / 11,777 (placed, taps aside: 51,345 / 14,637 / top not counted) | `signoff run` size item, runs/018 |
| Hold buffers, lane / corner turn | (utilization) | 2,820 / 1,942 (3,618 / 4,473 in runs/016) | flow/lib/cell_census.py, runs/018 |
| Utilization, lane / corner turn | 52% / 46% (+-2 points) | 52.3% / 48.2% (open) | floorplan check on the routed levels, runs/018 |
| SLVT share | 32% | lane 13.1%, corner turn 1.5% | floorplan check, runs/018 |
| Outline, die area | 2:1 within one 0.048 um step, at most 152,000 um2 | 541.104 x 270.576 um (height 0.024 um from 2:1), 146,410 um2 | floorplan check, specification 11.1 |
| Static IR drop, partition share | 1.0% | lane 0.90%, corner turn 0.80% | `signoff run`, runs/018 |
| Static IR drop, top share / top plus partition | 2.0% / 3.0% | own check: top at most 1.40% at the partitions' pins (1.28% at its own cells), sum with each partition's own drop at most 2.31%, pass; sign-off's ir reads 4.09% at one node per partition (pending, 'tool:') | checks/ir_top |
| Router violations, DRC, LVS | none | lane and corner turn: 0 router violations, DRC and LVS pass (stock-rule markers aside); top: 0 router violations, DRC and LVS pass | `signoff run`, runs/018 |
| Bench, coverage, mutants | pass, release bars on the own bench | pass at every level; lane and corner turn 96.7% of mutants (85% of control mutants), 100% of lines and branches | CI, `signoff run` |
| Revision B ECO, cells added plus moved | 500 | 179 (176 added, 3 moved, 37 resized); new cones +61.1 ps at SS | eco/round_eco.tcl, runs/018 |
| Revision B lane, sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL` (28 pass): revision A's result outputs -3.5 ps, without a pending row in that run (added after); frozen items, equivalence with the resynthesized revision B RTL and the 500-cell goal pass | `signoff run`, runs/018 |

## Open

Open items stand in signoff/pending with their figures. The rows of the project's own checks have
keys without a colon; the floorplan check reads its rows (a row may hold for one stage's database)
and fails on a listed item that passes, and the flat timing row is kept by hand. By class:

- Setup. The lane misses by 3.8 ps at 5 of its 143 result outputs, which sit at the lane's
  177.8 ps share of the result crossing; the corner turn's second repair round closed its own
  outputs, and the lane has one round. Its stall paths to the clock-gate enables, -21.8 ps in
  runs/016, pass with the gates' SLVT twins. The top misses by 16.1 ps on 30 endpoints from
  s_axis_tuser to the sequencer's cycle count: the top's free-running registers are clocked about
  130 ps before its gated ones, and the input budget counts from the mean.
- Clock trees: the partitions pass. The top's port skew is 58.6 ps at 96 of 888 port registers
  (the stream input registers early against the mean). The top's first repair round fed its 43
  far-leaf buffers from the nets ahead of their drivers and routed those nets again; its second
  round then read -33.1 ps on the first round's extraction (runs/018).
- Slew: three strip nets of the top (572 ps at wire2674/A), repeaters that the repair rounds place
  on placement estimates and that routing takes around the partitions.
- Macros: the top was placed on run record 016's abstract of the corner turn (its stamps held the
  partitions' pins, not their abstracts), and sign-off's comparison of the LEF fails; flow.mk's
  top stamp now holds the abstracts, so the next build places the top again.
- Utilization: the routed corner turn uses 48.2% of its core against 46% +-2 (4,473 hold buffers
  in runs/016, 1,942 now); hold is repaired at its tree stage to a 12 ps margin.
- IR drop at the top: sign-off's ir reads 4.09% at one node per partition (tool, see above).
- Flat timing and the stall loop: setup -7.95 ps and hold -11.48 ps flat; the loop as a whole has
  70.7 ps of derated slack, but three segments exceed the budget that the partitions' SDC uses, and
  the flag register's clock comes 254 ps after the gates', where the budget has it early: the
  gates' SLVT twins clock them earlier still (run record 017 has the segments of run record 016).
  The budget table has not been derived again.
- Revision B: the ECO on this build's lane adds 176 cells and moves 3 (179 against 500), keeps
  every frozen item, and its run fails only on revision A's result outputs (-3.5 ps; the pending
  row was added after the run). The revision B top was not run. The hand-off views were written
  for the lane, the corner turn and revision B's lane (make views); the top's were not.
- Release 1.0: not made.

Mutants that survive with the top-level bench alone, and why no test reaches them: those of the
lane and the corner turn act only during a stall, which the full design never has (specification
4.2), or change a value that is already settled (start flags with a reset value of 1, a beat index
without the start shortcut, a clock gate stuck open on an empty pipeline); the top's are a
core-clear synchronizer output, idle clock gates and a kernel write during reads. The extra
partition benches with forced stalls reach the stall arms.

## Release

Release 1.0 has not been made: no level but the corner turn passes sign-off, and revision B has
not been signed off at any level. `make release`, after `make signoff`, is the release run.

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
| `make flow-noe_lane-final` | lane synthesis to GDS (also `noe_corner_turn`, `noe_top`; stages synth, floorplan, place, cts, route, final); after detailed routing, a stage of its own on the routed database: the swap to SLVT cells and an ECO round (leaf buffers for far clock sinks, the free-running registers' delay chain, slew, hold and sizing repair, routing of what changed) on extracted wires, and at the top and the corner turn a second round on the first round's extraction |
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
