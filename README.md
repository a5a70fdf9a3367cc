# Gorgan-NOE

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator. It takes one
64 x 64 coil image, zero-pads it to a 128 x 128 frame, runs a 2D FFT, multiplies by a 16-bit
real kernel, runs the inverse 2D FFT and crops the result, in 28 radix-2 passes with block
floating point. It is built in ASAP7 for clk_core at 1.125 GHz (888.8 ps) at the SS corner,
with 24 fakeram_256x128 banks in three levels: noe_lane (placed four times), noe_corner_turn
and noe_top. doc/specification.rst is the datasheet, doc/interface.rst the port and register
reference, doc/design_review.rst the review table.

The routed top (runs/011), drawn by flow/lib/placement_picture.py from its final database
(partitions in blue, the top's own cells in grey, in the south strip and the channels):

![Routed top](runs/images/noe_top_route.png)

## Status

Closed: the second review's cases on the register ring, the M7 track check of the second review,
and the trial netlist. Open: the first full pass. The lane and the corner turn are routed to GDS
and their whole `signoff run` ends in `SIGNOFF OPEN` (runs/reports/signoff_noe_lane.txt and
signoff_noe_corner_turn.txt); every gate-level run now passes at both. The top is routed to GDS
with 321 router violations left, 319 of them over the corner turn on four sequencing nets that
placement drove from the wrong side of it (runs/011). A sign-off run of the routed top without
bench, coverage, mutants, gatesim, equiv, power, ir, drc and lvs (runs/reports/signoff_noe_top.txt)
fails on slack, electrical, clocks and routing, every item listed in signoff/pending; the checks
left out have not run on the routed top.
Nothing is signed off; only `SIGNOFF PASS` at every level signs the design off. RTL freeze is
declared on the RTL of commit 321a1fb.

Figures come from the runs named in the last column, on the RTL of commit 321a1fb: bench,
coverage and mutants in CI; the partitions' placement and routing as recorded in runs/008 to
runs/010 (flow of commit 29c14fb), their whole sign-off runs at commit cc44cc4 (runs/signoff.csv),
and the top's clock tree and routing in runs/011 (flow of commit b7eeec7, with the M8 and M9
resistance that its final report needed added after it). Figures on the typical-only bank view (bank paths, power, IR drop) are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clk_core at SS, placed (target WNS no worse than -44 ps) | 888.8 ps | lane -5.0 ps, corner turn -1.7 ps, top +11.5 ps (against the routed partitions' views, ideal clocks) | runs/008, runs/010 |
| Setup at SS, sign-off | 0 | lane -16.4 ps (18 endpoints), corner turn -127.5 ps (92); top -283.8 ps (166; the flow's final report reads -280.7 ps, TNS -15.9 ns) | `signoff run`, runs/010, runs/011 |
| Hold at FF, sign-off | 0 | lane met, corner turn -14.7 ps (23 scan inputs); top -14.4 ps (17 scan inputs) | `signoff run`, runs/011 |
| Stall loop, flat (budget slack 83.8 ps) | 0 | not measured on routed data: the check fails on 1,062 drivers that the parasitics listing names NULL (open); +194.2 ps derated with the top's estimated wires | runs/reports/flat_timing_final.txt, runs/010 |
| Frame cycles without stalls | 31,500 | 30,101 | bench run workload (`FIGURE frame_cycles`) |
| Conflict stalls per frame | counted by the model | 0 (model and bench agree) | runs/006, bench run workload |
| Lane read-to-write-back latency | 11 cycles | 10 | lane assertion in every bench run |
| Cells, lane / corner turn / top own (plan 22,000 / 20,000 / 10,000) | locked 44,000 / 40,000 / 20,000 | routed 51,255 / 19,632 / 15,688 | runs/010, runs/011 |
| Utilization, lane / corner turn | 52% / 46% | 58.6% (open) / 49.8% | runs/010 |
| SLVT share | 32% | 13.2% / 5.9% / 1.8% | runs/010, runs/011 |
| Outline | 2:1 | 496.2 x 259.4 um (1.91:1, open); derived 533.7 x 266.9 um | specification, section 11.1 |
| Static IR drop, partition share / top share | 0.5% / 2.5% | lane pass, corner turn 0.78% (open); top not run | `signoff run` |
| Router violations, DRC, LVS | none | lane and corner turn: 0, pass, pass; top 321 router violations, DRC and LVS not run | `signoff run` |
| Bench, coverage, mutants | pass | pass at all three levels | CI, `signoff run` |
| Gate-level bench | pass | lane and corner turn: every run passes on both netlists; top not run | `signoff run` |

## Open

Open items stand in signoff/pending with their figures. The project's own checks read their own
rows (keys without a colon) and fail on a listed item that passes. By class:

- Timing of the partitions after routing: the corner turn's result crossing misses by 127.5 ps.
  About 70 ps of it is the corner turn's own tree, which clocks the switch registers 70 ps before
  the register that the port budgets count from; the rest is long wires after the bank rows.
  Soft blockages over the bank rows and delay chains on early leaves were tried and not adopted
  (runs/011). No repair follows detailed routing yet.
- Clock trees: the corner turn's port skew (84 ps against 44 ps) and clock slew; a few wide leaf
  clusters in the lane.
- The top: four sequencing nets (pass_shift and pass_index to lanes 1 and 3) are driven from the
  west channel and run over the corner turn, which blocks every horizontal layer (319 of the 321
  router violations). Placement needs the same fix as the clock pins, a driver on the lanes' own
  side. The 16 um strip ends global routing one or two tracks over capacity. Setup at the top
  misses by about 280 ps at the stream buffer's clock-gate enables, fed from m_axis_tready in the
  same cycle through logic that no sizing reaches, and whose clocks arrive about 190 ps before
  their registers.
- IR drop of the corner turn, 0.78% against its 0.5% share.
- Floorplan: the lane's utilization and the top's outline wait for the outline derived in the
  specification (section 11.1), whose strip must also be sized for the stream traffic.
- The lane's landed databases were built with an older clock-tree script, so `make` rebuilds the
  lane from its tree; the top was run stage by stage on the routed partitions' views, so `make`
  rebuilds it from its floorplan.
- Flat timing of the three routed levels stops before its tables: 1,062 drivers that the
  parasitics listing names NULL are not accepted (runs/reports/flat_timing_final.txt).
- Not run on the routed top: bench, coverage and mutants of its sign-off run (they pass in CI),
  gatesim, equiv, power, IR drop, DRC and LVS.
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
