The top's tree: the free-running registers' root and mean, the partition pins' buffers and uncertainty; the flat check's port budget reference; two mutant survivors
====================================================================================================================================================================

1 The build
-----------

Build folder s13, at 8 threads (flow.mk's FLOW_CORES), on the partitions of
run record 019, whose views' LEFs are held with -o and whose databases are
linked. ``make -f flow/flow.mk flow-noe_top-final`` from synthesis at
28c92d0 (with the top's SDC of 5e26758, whose NOE_FLAT branch the flow does
not take), stopped after the first repair round (section 3), and again from
the tree stage with the scripts of f5433d0, through the rounds and the
finish. Placement is that of run record 022's tried builds (3_place.odb
equal, md5 6120712f): the SDC of section 4 changes the timing-driven step's
reading of the lanes' inputs. Revision B's top was made by ``make
eco-noe_top`` there.

2 The free-running registers' root
----------------------------------

The tried builds of run record 022 put the free-running registers'
subtree (clk_core_regs) with its root in the channel beside the corner
turn. The tree builder roots that H-tree at the centre of its sinks'
bounding box and moves it to the nearest free site. The sequencer's 12
growth and busy registers sit at the lanes' status pins in the west
channel, at (201, 121) to (203, 137) um, while the other 336 free-running
registers lie in the strip below y = 35 um:

::

    placement                   sinks' bounding box (um)   centre      root
    run record 021              x 83-227, y 3-137          (155, 70)   strip, (157, 26)
    run record 022, tried       x 91-232, y 2-136          (161, 69)   channel, (201, 69)

The centre lies inside lane 2 (x 2.2 to 200.0, y 27.5 to 142.0 um), 40 um
from the channel and 42 um from the strip, so a few um of placement
decided between them. The top's own cts_prepare.tcl now takes the
free-running registers more than STRIP_REGISTER_REACH (20 um) above the
strip off the clock net before the tree is built, and cts_finish.tcl hangs
each on the leaf of the nearest free-running register in the strip
afterwards, where the far-leaf buffers give them a leaf of their own:

::

    [INFO FLW-0946] 12 free-running registers held off the tree, 336 left on it
    [INFO FLW-0948] u_sequencer.growth[7] joins clknet_leaf_17_clk_core_regs, 96.0 um away
    clkbuf_0_clk_core_regs at (154.9, 17.8) um, in the strip

3 The free-running registers' mean
----------------------------------

The tree stage's chain of delay buffers for the free-running registers
(lib/cts_finish.tcl) and the first repair round's correction of it
(lib/eco_repair.tcl) classed every register without a clock gate above it
as free-running, the top's 83 clk_ring registers among them. Their clock
arrives about 117 ps after its edge against about 690 ps for clk_core, so
the free-running mean came out about 125 ps early (431 registers where
clk_core has 348). On the first build of this run record the tree stage
read them 93.7 ps ahead of the gated registers and added three copies to
the chain; the first repair round read them 31.1 ps ahead and took none
out, while its port balance read the free-running port registers about
87 ps after the mean of the clock's registers at SS:

::

    [INFO FLW-0965] free-running registers 641.5, gated registers 735.2 (431 and 4352), 31 delay buffers
    [INFO FLW-0965] free-running registers 682.0, gated registers 735.2 (431 and 4352), 31 delay buffers
    [INFO FLW-0978] free-running registers -31.1 ps after the gated ones, 0 of 34 delay buffers of 20.2 ps out
    [INFO FLW-0884] port clock balance: 52 port registers moved, 0 behind 0 delay buffers, 81 left, of 956
    [WARNING FLW-0882] port register u_stream_out.stage_valid[1] of clk_core 88.1 ps from the mean at slow

Both now count clk_core's registers alone. That build was stopped after
its first round, and the top was built again from the tree stage:

::

    [INFO FLW-0965] free-running registers 758.0, gated registers 735.2 (348 and 4352), 31 delay buffers
    [INFO FLW-0965] free-running registers 741.7, gated registers 735.2 (348 and 4352), 30 delay buffers
    tree stage after its repair: setup +1.26 ps, hold +24.67 ps (hold margin 25 ps)
    round 1: [INFO FLW-0978] free-running registers 31.8 ps after the gated ones, 2 of 30 delay buffers of 20.2 ps out
             [INFO FLW-0884] port clock balance: 7 port registers moved, 0 behind 0 delay buffers, 0 left, of 956
    round 2: [INFO FLW-0884] port clock balance: 0 port registers moved, 0 behind 0 delay buffers, 0 left, of 956

The partitions have clk_core alone, so the change leaves their trees as
they are.

4 Uncertainty and buffers at the partition pins
-----------------------------------------------

noe_partition_views.sdc now gives the corner turn's clock pin 25 ps of
setup and 22 ps of hold uncertainty, and leaves the lanes' pins with the
clocks' own (25 ps and 10 ps): a pin's uncertainty replaces its clock's,
and set for hold alone at every partition pin (run records 021 and 022)
it left every setup check at a partition input without uncertainty (run
record 022, section 5). These are the SDC and the pin buffers of run record
022's tried builds. A partition clock pin more than 30 um from its tree
driver gets a buffer of its own at the pin:

::

    [INFO FLW-0934] u_corner_turn clock pin 40.5 um from its driver clkbuf_leaf_5_clk_core: a buffer of its own at the pin
    [INFO FLW-0934] u_lane0 clock pin 131.0 um from its driver wire2564: a buffer of its own at the pin
    [INFO FLW-0934] u_lane2 clock pin 174.9 um from its driver delaybuf_61_clk_core: a buffer of its own at the pin
    [INFO FLW-0906] least crossing margin 16.3 ps with shifts TOP 0.0 u_corner_turn 0.0 u_lane0 280.0 u_lane1 25.0 u_lane2 0.0 u_lane3 0.0

5 The flat check's port budget reference
----------------------------------------

The top's SDC counts its port budgets from the register nearest the mean
clock arrival of its clock's registers (at_mean_arrival). In the top's own
timing and sign-off the partitions are views, so that mean is over the
top's own 4,700 clk_core registers, which is also what the integration
notes give the chip. Flat, at_mean_arrival took every partition register
as well, and run record 022's flat check counted the top's outputs from
u_lane2/line_valid[7]: setup at m_axis_tdata[73] read -18.96 ps there,
where the top's sign-off read +10.3 ps. The flat check
now defines noe_flat_reference, which the top's SDC calls in place of
at_mean_arrival when NOE_FLAT is set: the top's own register whose
arrival, midway between early and late, lies nearest their mean. In shift
mode it reads the arrivals with scan_en free, because sign-off's shift
reference is a gated register (u_stream_out.g_entry[6].value[71] at FF in
run record 022); with scan_en held, the gated registers had no arrival, the
reference was the free-running registers' mean (440.9 ps against 470.1 ps
at FF), and the stream inputs' hold read -2.73 ps in shift mode. On run
record 022's levels, before and after:

::

    mode  corner  setup WNS  hold WNS    reference (after)
    func  ss      -18.96 -> -1.88   20.80 -> 20.80    u_stream_out.g_entry[1].value[157], mean 718.3 ps
    func  ff      154.99 -> 142.98  -2.20 -> -2.20    u_stream_out.g_entry[8].value[149], mean 470.1 ps
    shift ss      199.52 -> 199.52  20.80 -> 20.80
    shift ff      497.16 -> 497.16  -2.20 -> -2.20

The rows left failing were both inside lane 2: setup from lane_index_q[0]
to the twiddle register wr[12] and hold from u_line.g_slice[2].slice_q[90]
to unload_beat[3]/SI, behind the 164 um net to its clock pin (section 4).
That the net causes the setup miss as well as the hold miss was not shown
path by path; on this run record's top, with the pin buffers, both are
gone (section 8).

6 Mutant survivors
------------------

Two survivors of run record 022's release runs get better tests:

- bit 12 of the constant in lane 2's 'component_value < -CLASS_ONE_LIMIT'
  inverted (revision B's top only). In pass 3 the deciding component is
  -11,585 at both revisions, inside the mutated band, so the class is
  misjudged at revision B too; it moves a shift from pass 4 to pass 5, and
  at revision B the words after pass 5 came out the same either way. The
  thresholds case gains the sample 1001 + 777i at row 1, column 5, whose
  rounding differs between those passes. A mutated copy of the model
  changes 6,725 of 8,192 output fields at revision A and 6,373 at revision
  B (6,216 and 0 before).
- u_core_clear_to_ring.q stuck at 0. The core_reset run now reads SCRATCH
  at each clk_ring edge from one before to three after the ring stops
  seeing the core reset, and checks that a done reply waits for the core's
  handshake clear: at least two clk_ring cycles more than a read with
  nothing pending (10 cycles against the bound of 10; the mutant replies
  after 8 or 9). Interface specification 3.2 now states that rule.

Function runs of both tops on the new bench (``--only
lock,design,bench,coverage,mutants`` in a clone of its own): mutants 28 of
30 and control mutants 19 of 20 at each revision, line and branch coverage
unchanged (99.174% and 98.035% at revision A). The three left are the
clock-gate enables of two idle butterfly registers in lanes 2 and 3 stuck
at 1, and the kernel store's port_read taken as 0 in the logic of
port_write; the README gives the reasoning by which the ports cannot show
them, which is an argument and not a proof.

7 Sign-off runs (record folder s13)
-----------------------------------

``signoff run signoff/noe_top.toml -j 6 --record`` at f5433d0 on the top
of section 3: SIGNOFF OPEN, 28 items pass; open: ir, pending as a fault of
the tool (4.09% on VDD at u_lane2 and 3.744% on VSS at u_lane1, each
partition one node, as before). ``NOE_RTL_HALF_EVEN=build/rtl_half_even
signoff run signoff/noe_top_half_even.toml -j 6 --record`` on revision B's
top: SIGNOFF OPEN, 29 items pass (frozen: netlist, placement, pins, outline
and every layer unchanged), ir open as at the top. Their figures, against
run record 022's top:

::

    figure                  run record 022                              run record 023
    setup at SS             +3.36 ps (s_axis_tvalid to cycle_count[25])  +8.90 ps (s_axis_tuser to u_stream_in.beat_count[0])
    output setup at SS      +10.30 ps (m_axis_tdata[73])                +42.79 ps (m_axis_tdata[75])
    hold at FF              +21.77 ps                                   +20.00 ps (g_entry[5].value[10] to stage_data[266]/D)
    port skew, worst corner 41.4 ps                                     36.6 ps (u_stream_in.load_data[153], SS)
    clock slew at TT        35.0 ps                                     53.8 ps (u_stream_out.stage_data[266]/CLK, at most 60)
    worst slew at SS        292.5 ps (clkbuf_0_clk_core/A)              278.7 ps (_15882_/Y)
    power                   298.3 mW                                    298.1 mW
    mutants at the top      27 of 30 (revision B 26 of 30)              28 of 30 at both revisions

The clock slew of 53.8 ps is at a stream output register that the first
round's port balance moved onto another leaf of its gate; it is within the
limit of 60 ps, but closer to it than before.

8 Own checks on the new top
---------------------------

- Flat timing (``make checks-flat``, runs/reports/flat_timing_023_final.txt):
  FLAT TIMING PASS. Setup +8.90 ps at SS, hold +6.15 ps at FF, every
  stall-loop row within its budget (lane conflict pin 48 ps against 80,
  corner turn conflict pins 40 against 100, corner turn stall pins 208
  against 330, lane stall pin 273 against 483.8, stall pin to enables 281
  against 330), loop +196.2 ps derated; hold at partition crossings at
  least +17.05 ps (lane 2 to the corner turn's unload registers). The
  reference of the top's port budgets is u_stream_out.g_entry[11].value[164]
  at SS (mean 643.4 ps over 4,700 registers, sign-off's clock latency
  643.4 ps). The planted fault (the corner turn's mean 100 ps earlier)
  fails its row.
- Floorplan (``make checks-floorplan-noe_top``): PASS, outline 541.104 x
  270.576 um, 0 top shapes on reserved M7, SLVT 0.3%; its planted M7 shape
  and planted outline each fail it.
- Scan shift (``make checks-scan-noe_top``,
  runs/reports/scan_shift_023_noe_top_route.txt): every chain shifts, 4,783
  of 4,783 top flops in the chain list; the planted fault in chain 44 is
  caught.
- The top's drop (``make checks-ir-top``, runs/reports/ir_top_023_route.txt):
  top at most 1.41% at the partitions' pins (VDD at u_lane0), sum with the
  partition's own at most 2.31%, PASS; the planted tenfold partition power
  fails 22 items.

9 Views
-------

``make views-noe_top`` and ``make views-noe_top_half_even`` (each with its
level's GDS held by -o) wrote the hand-off views of both tops in
build/views: GDS, LEF, Liberty at SS, TT and FF, each corner in a session of
its own, the netlist, sign-off's SPEF at each corner and the SDC of each
mode. The clock-to-output at m_axis_tvalid starts at 370.2 ps in the slow
view, 261.4 ps in the typical one and 199.5 ps in the fast one; the mean
register clock arrival at SS without derates is 630.52 ps
(noe_top_clock.txt).

10 Release runs
---------------

``signoff run NAME.toml -j 4 (6 at the tops) --release --out
build/signoff/NAME.release`` of every level at f5433d0 in the record
folder, the partitions on the databases of run records 019 and 020 and the
present bench:

::

    level               verdict         items   mutants (control)   lines / branches
    noe_lane            SIGNOFF PASS    28      26 of 30 (80%)      100% / 100%
    noe_corner_turn     SIGNOFF PASS    28      27 of 30 (75%)      97.8% / 91.3%
    noe_lane_half_even  SIGNOFF PASS    30      27 of 30 (80%)      100% / 100%
    noe_top             SIGNOFF FAIL    29      28 of 30 (95%)      99.2% / 98.0%   failed: ir
    noe_top_half_even   SIGNOFF FAIL    30      28 of 30 (95%)      99.2% / 98.0%   failed: ir

A release run takes no pending row, so the tool's lumped IR drop fails
both tops, as the pending 'tool:' rows say it must. The partitions' figures
equal those of their release runs in run records 019 and 020; the new
bench's two kills are at the top.

11 Continuous integration
-------------------------

``.ci/run`` on clean clones of c5c956b and 79d4183, empty HOME: 4 passed,
0 failed each.

12 Not done
-----------

- Release 1.0: the single ``make signoff`` from an empty folder with these
  scripts (about seven hours on this machine), and ``make release`` after
  it; the top's ir item stays open as a fault of the tool, so neither top
  can end SIGNOFF PASS.
- The record folder's partitions are run record 019's databases, whose
  stamps name the lib scripts of their day: ``make signoff`` there would
  take the partitions from their tree stage again, since cts_finish.tcl,
  eco_repair.tcl (this run record) and port_clock_balance.tcl (run record
  022) changed. For the partitions, which have clk_core alone, the changes
  select the same registers; this was reasoned from the scripts, not run.
- The corner turn's utilization, 48.1% against 46% +- 2.
- The clock slew at the top, 53.8 ps against 60 ps at TT, is closer to
  its limit than before; the leaf that the port balance loaded was not
  examined further.
- The message of commit f5433d0 says that the first tree stage added four
  copies to the chain; its log shows three (31 chain buffers and three
  copies, the 34 that the first round read).
- The clock.mk comment on FREE_RUNNING_MAX_LEAD gives the earlier runs'
  figures, which were read with the ring's registers among the free-running
  ones (specification 9.4); it was left as it is, since a change to the
  file restarts the top's tree stage.
