# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table.

The routed lane and corner turn, as the flow's final report draws them (runs/010, reduced in
size), and the top
after its clock tree, drawn by flow/lib/placement_picture.py from its database (partitions in blue,
the top's own cells in grey, crowded into the south strip and the channels):

![Routed lane](runs/images/noe_lane_route.png)

![Routed corner turn](runs/images/noe_corner_turn_route.png)

![Top after its clock tree](runs/images/noe_top_cts.png)

## Status

Closed: the second review's cases on the register ring (a core access pending at a core reset
ends with a refused reply; valid and ready both ways on the ring), and the M7 track check of the
second review, which is now part of the floorplan check. Open: the trial netlist and the first full
pass. The lane and the corner turn are routed to GDS, and their whole `signoff run` ends in
`SIGNOFF OPEN` (every failing item listed in signoff/pending; runs/reports/signoff_noe_lane.txt and
signoff_noe_corner_turn.txt); the top is built through its clock tree and stops in global routing. Nothing is signed off; only
`SIGNOFF PASS` at every level signs the design off. RTL freeze is declared on the RTL of commit
321a1fb.

Figures come from the runs named in the last column, on the RTL of commit 321a1fb: bench,
coverage and mutants in CI; placement, routing and the whole sign-off runs of the partitions as
recorded in runs/008 to runs/010 at commit 29c14fb and runs/signoff.csv. Figures on the
typical-only bank view (bank paths, power, IR drop) are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clk_core at SS, placed (target WNS no worse than -44 ps) | 888.8 ps | lane -5.0 ps, corner turn -1.7 ps, top +11.5 ps (against the routed partitions' views, ideal clocks) | runs/008, runs/010 |
| Setup at SS, sign-off on the routed partitions | 0 | lane -16.4 ps (18 endpoints), corner turn -127.5 ps (92) | runs/010, `signoff run` |
| Hold at FF, sign-off | 0 | lane met, corner turn -14.7 ps (23 scan inputs) | runs/010 |
| Stall loop, flat (budget slack 83.8 ps) | 0 | +194.2 ps derated, routed partitions with the top after its tree (estimated top wires) | runs/010 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Cells, lane / corner turn / top own (plan 22,000 / 20,000 / 10,000) | locked 44,000 / 40,000 / 20,000 | routed 51,255 / 19,632; top 26,273 after its tree | runs/010 |
| Utilization, lane / corner turn | 52% / 46% | 58.6% (open) / 49.8% | runs/010 |
| SLVT share | 32% | 13.2% / 5.9% / 1.1% | runs/010 |
| Outline | 2:1 | 496.2 x 259.4 um (1.91:1, open); derived 533.7 x 266.9 um | specification, section 11.1 |
| Static IR drop, partition share | 0.5% | lane pass, corner turn 0.78% (open); placement estimate 0.24% / 0.48% | runs/009, runs/010 |
| Router violations, DRC, LVS | none | lane and corner turn: 0, pass, pass | `signoff run` |
| Bench, coverage, mutants | pass | pass at all three levels | CI, `signoff run` |
| Gate-level bench | pass | 21 of 22 at each partition; reset_both fails on the routed netlists (open) | runs/010 |
| Top level routing, GDS and sign-off | pass | not reached: global routing stops on congestion | runs/010 |

## Open

Open items stand in signoff/pending with their figures. The project's own checks read their own
rows (keys without a colon) and fail on a listed item that passes. By class:

- Timing after routing: no repair follows detailed routing yet. Global-route estimates read the
  corner turn's result crossing 85 to 180 ps better than the extracted wires. The repair on
  extracted wires (`make flow-LEVEL-eco`) gains the timing but its detailed routing does not
  converge, so it is kept out of the chain.
- Clock trees: the corner turn's port skew (84 ps against 44 ps) and clock slew, from its
  balancing chain and the repeater clocks of its north banks; a few wide leaf clusters in the lane.
- The top: its tree put the partitions' view latencies and the stream buffer's gated branches
  against its own registers at 600 to 840 ps, hold repair then needed 12,414 buffers, and the
  crowded south strip stops global routing. A wider strip and a tree balanced by hand are next.
- IR drop of the corner turn, 0.78% against its 0.5% share.
- Gate-level runs: reset_both fails on both routed partition netlists, and the zero-delay scan
  shift of the routed corner turn and of the top after its tree loses flops behind deep clock
  branches. Neither is diagnosed.
- Flat timing on routed data of all three levels has not run; the run with the top's estimated
  wires fails the check's own annotation test.
- Floorplan: the lane's utilization and the top's outline wait for the outline derived in the
  specification (section 11.1).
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
| `make checks` | the own checks on the routed levels: scan shift, four-state reset, floorplan targets, flat timing, placement IR estimate |
| `make model` | model report, vector and twiddle table checks, model tests |
| `make flow-noe_lane-final` | lane synthesis to GDS (also `noe_corner_turn`, `noe_top`; stages synth, floorplan, place, cts, route, final) |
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
| checks/ | the project's own checks: scan shift, four-state reset, flat timing, placement IR estimate |
| designs/ | design files of the three levels for signoff |
| runs/ | run table, run records, runs/signoff.csv (the figures that sign-off's record check holds), pictures |
| doc/ | specification, interface, review table |
