# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table.

The placed lane (banks in blue on the east side, the eight rounding instances in red, clock
gates in green) and the placed top (four lanes and the corner turn as blocks, the top's own logic
along the south edge), drawn by `make pictures` from the placement runs of runs/007 (lane) and runs/005 (top):

![Placed lane](runs/images/noe_lane_place.png)

![Placed top](runs/images/noe_top_place.png)

## Status

Closed: the second review's cases on the register ring (a core access pending at a core reset
ends with a refused reply; valid and ready both ways on the ring). Open: the trial netlist is
landed but not finished (corner-turn timing, flat stall-loop timing, IR estimate), the first
full pass to GDS has not started, and the M7 track check of the second review is not built.

This is the trial netlist: specification, reference model, full-size RTL, testbenches,
constraints and a flow through detailed placement of each level. Nothing is routed and
nothing is signed off; only `SIGNOFF PASS` at every level signs the design off.

Figures come from the runs named in the last column: bench, coverage and mutants on the RTL of
commit 321a1fb, placement runs as recorded in runs/ (the lane's at commit 321a1fb, the corner
turn's and top's at fa159eb with the flow's changes of 321a1fb). Placement figures rest on the
typical-only bank view and placement parasitics, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clk_core at SS, 5% OCV, 25 ps uncertainty (placed, target WNS no worse than -44 ps) | 888.8 ps | lane -26.3 ps, corner turn -106.2 ps, top +3.7 ps (against placement-stage views of the partitions) | runs/007, runs/004, runs/005 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Cells, lane / corner turn / top own (plan 22,000 / 20,000 / 10,000) | locked 44,000 / 40,000 / 20,000 | first synthesis 28,021 / 8,963 / 12,507; placed 46,942 / 13,965 / 13,170 | runs/001, runs/005, runs/007 |
| Utilization, lane / corner turn | 52% / 46% | 56.5% (open, signoff/pending) / 48.2% | runs/007, runs/005 |
| SLVT share | 32% | lane 3.9%; others not reported yet | runs/007 |
| Outline | 2:1 | 496.2 x 259.4 um (1.91:1) | runs/001 |
| Bench, coverage, mutants | pass | pass at all three levels (mutants 28 of 30 at each) | `signoff run --only bench,coverage,mutants` |
| Early sign-off (constraints, taps) | pass | pass at all three levels | `signoff run --early` |
| Static IR drop | 3% per rail | not measured | |
| Routing, DRC, LVS, hold, power | sign-off | not run (nothing is routed) | |

## Open

Open items stand in signoff/pending with their figures; the project's own floorplan check reads
the rows keyed `floorplan-LEVEL-ITEM`, reports them as open, and fails on a listed item that
passes.

- The corner turn misses the placement timing target by 62 ps: the switch's route decode
  before the banyan and the stall OR's wire across the partition (runs/004, runs/005). Both
  need a change of the budget split or a pre-decoded route request from the lane.
- The lane's flag-to-conflict segment is 26 ps short until the early clock of the flag
  registers comes with the clock tree (runs/007). The lane's utilization is 56.5% against 52%.
- The stall loop has not been timed flat across the partitions (review finding R8), and no
  IR estimate has been made (R9).
- Clock trees, routing, GDS, the scan shift simulation, the four-state reset simulation,
  flat timing and sign-off at every level are the next work. RTL freeze is not declared.
- The M7 track check of the second review (S3) is not built.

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
| `make ci` | the test command: model and vectors, lock, bench, coverage and mutants of every level, the lane through placement, the floorplan check, early sign-off of every level |
| `make model` | model report, vector and twiddle table checks, model tests |
| `make flow-noe_lane-place` | lane synthesis, floorplan, power grid and placement (also `noe_corner_turn`, `noe_top`) |
| `make -f tb/bench.mk bench` | all top-level bench runs with Verilator |
| `python3 model/noe_model.py --report` | schedule, layouts and conflict count per pass |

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
| designs/ | design files of the three levels for signoff |
| runs/ | run table and run records |
| doc/ | specification, interface, review table |
