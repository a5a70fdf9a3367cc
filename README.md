# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table.

The routed top of runs/014, drawn by flow/lib/placement_picture.py from its final database
(partitions in blue, the top's own cells in grey, in the south strip and the channels):

![Routed top](runs/images/noe_top_route.png)

## Status

Closed: the second review's cases on the register ring, the M7 track check of the second review,
the trial netlist, and the first full pass. Open: the sign-off misses listed below, by class; no
level is signed off. Every level is routed to GDS on the derived
floorplan (die 541.104 x 270.576 um, 2:1) with no router violation, repaired after routing on its
extracted wires (specification section 11.5), and has had a whole `signoff run`. The lane and the
corner turn end in `SIGNOFF OPEN` (runs/reports/signoff_noe_lane.txt, signoff_noe_corner_turn.txt),
and so does the top, whose levels item stays open while its partitions are
(runs/reports/signoff_noe_top.txt). Every miss is listed in signoff/pending with its figure. The
top's ir item is pending as a fault of the tool ('tool:'), and the project's own check
checks/ir_top stands in for it and passes. The own checks ran on the routed levels: scan shift,
four-state reset, the floorplan targets and the top's drop at the partition pins pass; flat
timing fails on the misses listed below. Nothing is signed off; only `SIGNOFF PASS` at every
level signs the design off. RTL freeze is declared on the RTL of commit 321a1fb; one change
since, to the top's stream buffer, is listed in specification section 13.4 with its reason.

Figures come from the runs named in the last column. The lane and the corner turn: placement and
routing as recorded in runs/012, the repair after routing with the flow of commit 110b63c
(runs/013), and their whole sign-off runs again on the RTL of commit 4708b78 (runs/014), which
changes only the top. The top: the RTL and flow of commit 4708b78 with the second repair round
of commit 6dc2914 (runs/014), its whole sign-off run and the own checks on that database; runs/signoff.csv
holds the figures that sign-off's record check compares. Figures on the typical-only bank view
(bank paths, power, IR drop) are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, sign-off | 0 | lane -35.5 ps (25 endpoints), corner turn -72.0 ps (51), top -2.9 ps (1 endpoint; was -126.3 ps; the flow's final report reads +0.27 ps) | `signoff run`, runs/014 |
| Hold at FF, sign-off | 0 | lane met, corner turn -6.9 ps (2 scan inputs), top met | `signoff run`, runs/014 |
| Setup and hold, flat | 0 | setup -33.1 ps at SS (the sequencer's pass_index to the lane's setup register, the lane's own miss), hold met at FF (+3.6 ps) | runs/reports/flat_timing_final.txt, runs/014 |
| Stall loop, flat (budget slack 83.8 ps) | 0 | +164.7 ps derated; the lane's flag-to-conflict segment 117.6 ps against 80 ps, the flag clock's lead 117.0 ps against 40 ps | runs/reports/flat_timing_final.txt, runs/014 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Cells, lane / corner turn / top own (plan 22,000 / 20,000 / 10,000) | locked 44,000 / 40,000 / 20,000 | routed 51,430 / 19,852 / 21,461 | floorplan checks, runs/reports/floorplan_route.txt |
| Utilization, lane / corner turn | 52% / 46% | 52.1% / 49.9% | floorplan checks, runs/reports/floorplan_route.txt |
| SLVT share | 32% | 15.5% / 7.1% / 0.8% | floorplan checks, runs/reports/floorplan_route.txt |
| Outline | 2:1 | 541.104 x 270.576 um (2.000:1, 146,410 um2) | specification, section 11.1 |
| Static IR drop, partition share | 0.5% | lane 0.60%, corner turn 0.79% (open) | `signoff run`, runs/014 |
| Static IR drop, top share / top plus partition | 2.5% / 3.0% | own check: top at most 1.25% at the partitions' pins, sum at most 1.85%; sign-off's ir reads 4.06% at one node per partition (pending, 'tool:') | runs/reports/ir_top_route.txt, runs/014 |
| Router violations, DRC, LVS | none | 0 at every level; DRC pass at every level (stock-rule markers aside); LVS pass at every level | `signoff run` |
| Bench, coverage, mutants | pass | pass at all three levels | CI, `signoff run` |
| Gate-level bench | pass | every run passes at every level | `signoff run` |

## Open

Open items stand in signoff/pending with their figures. The rows of the project's own checks have
keys without a colon; the floorplan check reads its rows and fails on a listed item that passes,
and the flat timing row is kept by hand. By class:

- Setup. The top misses by 2.9 ps at one endpoint, m_axis_tready to the head register's clock-gate
  enable, which its second repair round read at +0.3 ps (runs/014). The corner turn's result
  crossing misses by 72 ps: its own tree clocks the switch registers before the register that the
  port budgets count from, and the rest is long wires past the bank rows (runs/011, runs/013). The
  lane misses by 36 ps from pass_index through the setup decode; flat timing sees the same path
  from the sequencer (-33.1 ps).
- Hold: the corner turn misses by 7 ps at FF on 2 scan inputs, where the flow's timing of scan_in
  at the port budget leaves hold repair less setup slack than a buffer takes. The top meets hold
  after its second repair round (runs/014).
- Clock trees: port skew at the lane (65 ps, worse after the leaf buffers of the repair after
  routing) and the corner turn (85 ps) against 44.4 ps; the corner turn's clock slew reads 116 ps
  at 10 pins. The top's clocks item passes (runs/014).
- Slew: 7 pins of the corner turn's result crossing (516 ps) and 3 drivers in the top's strip
  (351 ps) against 320 ps, which slew repair on the extracted wires left.
- IR drop: lane 0.60% and corner turn 0.79% against their 0.5% share. At the top, sign-off's ir
  reads about 4.06% at one node per partition (tool, see above); the own check reads at most 1.25%
  at the partitions' pins and 1.85% with a partition's own drop.
- Flat timing of the routed levels fails on the lane's setup miss and on two stall-loop segments
  (the lane's flag-to-conflict path, 118 ps against 80 ps, and the flag clock's lead, 117 ps
  against 40 ps), while the loop as a whole has 165 ps of slack (runs/reports/flat_timing_final.txt).
- The build folder's lane and corner turn were repaired after routing in an experiment folder at 5
  threads with the committed eco_repair.tcl, and the top's second round ran in one at 8 threads
  with the flow's commands; each was taken over with its stamp. A clean `make signoff` runs these
  steps inside the route stage at 8 threads, and was not run.
- Revision B and the ECO rehearsal have not started.

Mutants that survive at the levels' mutation checks, and why no test reaches them:

| Level | Mutant | Reason |
|---|---|---|
| lane | conflict flag stuck at 0 | the schedule has no bank conflict, so the flag never rises |
| lane, top | pipeline clock enable stuck at 1 outside passes | costs power only; the result port changes only while result_valid is 0 |
| lane, corner turn | a start flag set during reset | cleared in the first cycle after reset with no effect |
| top | next_valid ignores the pass mode | the step counter already marks the end of a pass |
| top | one banyan input always steered to output 0 | the lanes raise result_valid together, so the other input always wins; only the collision assertion sees it |
| top | core-clear synchronizer output stuck at 0 | a ring reply comes two ring cycles sooner, with the same contents; the reply latency is not specified |
| top, corner turn | kernel write control during reads | a kernel frame is accepted only when idle, so writes and pass-14 reads never meet |
| corner turn | beat index without the start shortcut | the beat counter is already 0 whenever a load begins |
| corner turn | unload mode loses its reset | the lanes reset together, so no result is valid before the next start |
| corner turn | a load-register clock gate shut in shift | every use of the register follows a real load beat that reloads it |


## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and pytest (installed by `.ci/run` from PyPI).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model and vectors, lock, bench, coverage and mutants of every level, the partitions through placement, the floorplan checks, the four-state reset simulation, scan shift of the placed partitions, early sign-off of every level |
| `make signoff` | every level to GDS, the whole `signoff run` of each level, partitions first, and the own checks (hours) |
| `make checks` | the own checks on the routed levels: scan shift, four-state reset, floorplan targets, flat timing, placement IR estimate, the top's drop at the partitions' pins (after the sign-off runs, whose power it reads) |
| `make pictures-route` | pictures of the routed levels in runs/images (`make pictures`: the placed lane and top) |
| `make model` | model report, vector and twiddle table checks, model tests |
| `make flow-noe_lane-final` | lane synthesis to GDS (also `noe_corner_turn`, `noe_top`; stages synth, floorplan, place, cts, route, final); the route stage ends with the swap to SLVT cells and an ECO round (leaf buffers for far clock sinks, slew, hold and sizing repair, routing of what changed) on extracted wires, and at the top a second round on the first round's extraction |
| `make -f tb/bench.mk bench` | all top-level bench runs with Verilator |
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
| designs/ | design files of the three levels for signoff |
| runs/ | run table, run records, runs/signoff.csv (the figures that sign-off's record check holds), pictures |
| doc/ | specification, interface, review table |
