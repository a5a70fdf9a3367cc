The top's port skew at every corner against the mean of all its registers; the partitions' pins without setup uncertainty; a tried SDC and pin buffers
======================================================================================================================================================

1 The builds
------------

Build folders, each at 8 threads (flow.mk's FLOW_CORES). The top is made by
``make -f flow/flow.mk flow-noe_top-final`` on the partitions of run record
019, whose views' LEFs are held with -o and whose databases are linked:

- s12x, from run record 021's top (its floorplan and placement, made at
  571d783, copied). The tree stage ran again at 7ae4cd4, since commit
  b70cc00 had rewritten a comment of the top's clock.mk, which the tree's
  stamp holds; it ended at setup +0.92 ps and hold +24.01 ps, as in run
  record 021. Routing and two repair rounds followed at 7ae4cd4 (the first
  build, section 3), and the swap, the rounds and the finish ran again at
  6f005b5 (the record top, section 4). Revision B's top was made there by
  ``make eco-noe_top`` at 2720726.
- s12y, floorplan onwards at d01ae97 and again at 623a48e (section 6),
  stopped during detailed routing, after the tree stage's figures.

2 What sign-off holds the port registers to
-------------------------------------------

Run record 021 found that sign-off measures each port register against the
mean clock arrival of every register of its clock (4,700 at the top) at
each corner, where the repair rounds had taken the port registers' own mean
at SS alone. port_clock_balance.tcl now reads the extracted wires at each
corner that the round loads (SS and FF: each arrival's corner comes from
the timer's path tag) against that mean, and moves a port register that
lies further than PORT_CLOCK_BALANCE (40 ps at the top) from it at any
corner. Run outside the build, in a session of its own that writes nothing,
on run record 021's final database:

::

    mean of the 4,700 clk_core registers, latest arrivals on the flow's extraction:
    SS 770.5 ps, FF 486.9 ps (sign-off's mean, which takes each register midway between its
    early and late arrival (at_mean_arrival): 719.7 ps and 471.1 ps)
    888 port registers of clk_core: 59 further than 40 ps, 51 between 35 and 40 ps
    worst: u_stream_out.stage_data[252] +48.8 ps at SS (+35.6 ps at FF); the sequencer's
           and the stream ports' free-running control registers -42 to -46 ps at FF
           (-15 to -22 ps at SS)
    at 40 ps: 21 moved onto leaves, 39 behind 6 delay buffers

The flow's readings lie within 3 ps of sign-off's at the same registers
(-45.7 ps against -46.0 ps at FF at u_stream_out.beat_index[0], +48.8 ps
against +45.9 ps at SS at stage_data[252]). The bound of 40 ps keeps 4.4 ps
below sign-off's 44.4 ps and leaves alone the 51 port registers between 35
and 40 ps, whose paths would each lose a buffer's delay.

No free-running leaf within reach is later than the early free-running
registers at FF, so a register that is early at every corner moves behind
a delay buffer (BUFx6f) fed from its own leaf net and placed at the centre
of the registers that it takes; a buffer adds about 10 ps at FF and 16 ps at
SS. Any other register moves to a leaf of the same clock gate within 60 um
whose registers lie nearest the means, at most four to a leaf in a round.

3 The first build (s12x at 7ae4cd4)
-----------------------------------

In the first version each early register over the bound went behind a
delay buffer alone, or moved to a leaf:

::

    round 1: 1 port register moved (the round's extraction: means SS 736.3, FF 460.3 ps)
    round 2: 22 moved, 24 behind 5 delay buffers (means SS 768.4, FF 485.7 ps)
    route cleanup: 0 markers
    finish: setup -0.74 ps (u_stream_out.present_select to m_axis_tdata[73]), the flow's
            last report

Read as in section 2 on the final wires, the top was not balanced: three of
the sequencer's free-running leaves (clknet_leaf_11, _12 and _13) held port
registers 45.9 to 48.6 ps early at FF, which round 2 had read within 40 ps,
and stage_data[252] stayed 46.2 ps late at SS. Round 2 had moved some of the
registers of those leaves and left the rest: each leaf lost load, and its
remaining port registers came earlier. A leaf's early port registers now go
behind its delay buffer together, every port register of that net that is
early at every corner, and the top takes a third round on the second
round's extraction, with its route cleanup after it (flow.mk,
noe_top_eco_round3).

4 The record top (s12x at 6f005b5)
----------------------------------

The swap and the rounds again on the routed database of section 3's build
(routing unchanged):

::

    round 1: 1 port register moved; setup +14.1 ps, hold -1.0 -> +25.0 ps on the round's
             estimate; 816 cells new, resized or moved
    round 2: 5 moved, 49 behind 6 delay buffers (one of them on an upper tree net:
             u_core_reset_sync.reset_sampled); setup +5.1, hold +5.2 -> +25.0 ps; 426 cells
    route cleanup: 0 markers
    round 3: 1 moved, 1 behind a second delay buffer after the first on that upper net;
             setup +5.0, hold +16.9 -> +25.0 ps; 32 cells
    route cleanup: 0 markers
    finish: setup +5.00 ps, hold +21.11 ps (the flow's last report)

Read as in section 2 on the final wires: the means SS 769.0 ps, FF 486.1 ps;
the furthest port registers u_sequencer.cycle_count[25] -39.6 ps at FF and
u_stream_out.stage_data[132] +39.5 ps at SS, every one within 40 ps at both
corners.

``signoff run --only clocks`` on it (its own folder): port skew 41.4 ps at
the worst corner against 44.4 ps, every corner and mode passing, clock slew
35.0 ps at TT; the item failed only on the pending row that still listed the
port skew, which was then taken out (2720726).

5 Setup uncertainty at the partitions' pins
-------------------------------------------

noe_partition_views.sdc sets 22 ps of hold uncertainty at each partition's
clock pin (run record 021). A pin's uncertainty replaces its clock's for
setup as well: set for hold alone, it left every setup check at a
partition input without the clocks' 25 ps. On run record 021's top,
``find_timing_paths`` to each partition's inputs at SS, before and after
``set_clock_uncertainty -setup 25`` on the five pins:

::

    u_lane0        +87.39 -> +62.39 ps (u_lane0/pass_start)
    u_lane1       +145.38 -> +120.38 ps (pass_index[1])
    u_lane2       +158.28 -> +133.28 ps (pass_start)
    u_lane3       +113.03 -> +88.03 ps (pass_index[1])
    u_corner_turn +215.22 -> +190.22 ps (lane_conflict[0])
    worst path of the top +12.27 ps (u_stream_in.beat_count[8], a top register), unchanged

No partition input is near the top's worst path, but the top's own timing
and sign-off read these checks 25 ps optimistic; the record top keeps that
SDC (section 6). The flat check, which times the partitions' own cells with
the clocks' uncertainty, covers setup at the partitions' inputs.

6 Tried: the corner turn's pin alone, and buffers at the partition pins
-----------------------------------------------------------------------

Two changes for the flat check's open rows of run record 021 were built in
s12y: the hold uncertainty of 22 ps at the corner turn's clock pin alone
(only the crossings into the corner turn failed flat with 10 ps in run
record 020, and the lanes' 22 ps put two hold buffers on pass_start before
it crosses to lane 0 and five on lane 0's conflict), and a buffer of its
own at each partition clock pin whose tree driver lies more than 30 um away
(lane 2's hung on a driver in the strip 164 um away, and flat timing read
hold -2.18 ps inside lane 2 behind that net). The second build (623a48e)
added the clocks' 25 ps of setup at the corner turn's pin.

Both gave the same placement (3_place.odb equal), which differed from run
record 021's: the lanes' pins then carried the clocks' own uncertainty, and
the timing-driven placement reads the setup checks at the lanes' inputs.
The tree stage:

::

    pins with a buffer of their own: u_corner_turn 40.5 um, u_lane0 95.7 um, u_lane2 156.2 um
    shifts: lane 0 245 ps (15 buffers), lane 1 25 ps (1 buffer); least crossing margin 2.0 ps
    after the stage's repair: setup -0.61 ps, hold -23.67 ps (scan_in[40] to
    u_sequencer.stall_count[30]/SI; u_stream_in.load_data[*]/D about -15 ps), with
    RSZ-0064 (not every hold check repaired within the margin)

The tree builder put the free-running registers' subtree (clk_core_regs,
average sink wire 174.8 um against 119.3 um in run record 021) with its root
and three upper buffers in the channel beside the corner turn, at x = 201 um
and y = 58 to 88 um, while their leaves lie in the strip at y = 4 to 24 um:
the leaf buffer clkbuf_leaf_23_clk_core_regs took 260 ps of slew and 86 ps of
wire at FF on the stage's estimate (M5 wire values). The sequencer's growth
and busy registers at the lanes' status pins (x = 202 um, y = 134 um) are on
the same subtree in both builds. Both builds were stopped in detailed
routing, and both changes were taken back (6f005b5); the files are not in
the repository. The tree's sensitivity to the placement is open.

7 Flat timing (checks/flat_timing) on the routed levels
-------------------------------------------------------

``make checks-flat`` on the record top of section 4 and the partitions of
run record 019 (runs/reports/flat_timing_022_final.txt):

::

    mode  corner  setup WNS  setup TNS  hold WNS  result
    func  ss       -18.96    -431.25     20.80    FAIL
    func  ff       154.99       0.00     -2.20    FAIL
    shift ss       199.52       0.00     20.80    PASS
    shift ff       497.16       0.00     -2.20    FAIL

    Budget row                                   budget  run 021  run 022
    Lane conflict pin, from the lane's mean      80      60       60
    Corner turn conflict pins, from its mean     100     104 FAIL 81
    Corner turn stall pins, from its mean        330     279      257
    Lane stall pin, from the lane's mean         483.8   352      326
    Lane, stall pin to enables, with setup       330     282      282
    Loop slack, derated                          0       +113.2   +140.8

    Mean register clock arrival, nominal (ps): u_lane0 660.5, u_lane1 705.8, u_lane2 703.9,
    u_lane3 672.8, u_corner_turn 737.7
    crossings, hold at FF: lanes to the corner turn +17.84, corner turn to lanes +71.03,
    lanes to the top +27.10, top to lanes +115.40, top to the corner turn +32.86

Every stall-loop row and every crossing's hold passes. Two rows fail:

- setup -18.96 ps at SS from u_stream_out.present_select to the output
  m_axis_tdata[73]. The port register now hangs behind a delay buffer
  (port_delay_buffer1) and reaches its clock 23 ps later than on its old
  leaf. The output's 400 ps budget counts from the mean clock arrival
  (at_mean_arrival), which the flat check takes over every register of the
  flat layout, so its reference pin is u_lane2/line_valid[7], while the
  top's own timing and its sign-off take it over the top's own 4,700
  registers; the top's sign-off passes this path (section 8). The TNS of
  -431 ps lies on the stream ports' registers that the balance moved.
- hold -2.20 ps at FF inside lane 2 (u_line.g_slice[2].slice_q[90] to
  unload_beat[3]/SI), unchanged from run record 021: lane 2's root clock
  buffer takes 124.6 ps at FF behind the top's net to its clock pin, whose
  driver stands in the strip 164 um away (section 6 tried a buffer at the
  pin).

The corner turn's conflict pins came back within their budget (81 ps): the
rounds of this build left four hold buffers on lane 0's conflict, where run
record 021 had five. The
planted fault (the corner turn's mean taken 100 ps earlier) failed its row.

8 Sign-off runs (record folder s12x)
------------------------------------

``signoff run signoff/noe_top.toml -j 6 --record`` on the record top at
2720726, whose pending list no longer holds the port skew rows: SIGNOFF
OPEN, 28 items pass; open: ir, pending as a fault of the tool (4.09% on VDD
at u_lane2 and 3.744% on VSS at u_lane1, each partition one node, as in run
record 021). The figures:

::

    setup at SS     +3.36 ps  s_axis_tvalid to u_sequencer.cycle_count[25]
    output setup    +10.30 ps u_stream_out.present_select to m_axis_tdata[73]
    hold at FF      +21.77 ps u_stream_in.load_data[225] to load_data[251]/SI
    port skew       41.4 ps at the worst corner, every corner and mode passing
    clock slew      35.0 ps at TT; worst slew 292.5 ps at clkbuf_0_clk_core/A (SS, at most 320)
    DRC             pass (170,526 markers in 15 stock rules, not judged); LVS pass
    levels, goals   pass (die 146,410 um2 against 152,000)
    power           298.3 mW

``NOE_RTL_HALF_EVEN=build/rtl_half_even signoff run
signoff/noe_top_half_even.toml -j 6 --record`` on revision B's top (``make
eco-noe_top``: the record top streamed again with revision B's lane):
SIGNOFF OPEN, 29 items pass (frozen, equivalence, clocks, slack, DRC, LVS,
levels and goals among them); open: ir, as at the top. Same timing figures;
power 298.5 mW.

``signoff run --release`` of both tops at 2720726 (build/signoff/NAME.release):
noe_top SIGNOFF FAIL, 29 items pass, ir failed; noe_top_half_even SIGNOFF FAIL,
30 items pass, ir failed. A release run takes no pending row, so the tool's
lumped IR drop fails it, as the pending 'tool:' row says it must. Every
other item passes at the release bars: the mutants of the top-level bench
(the survivors that the runs list: u_core_clear_to_ring.q stuck at 0, the
enables of two idle clock gates in lanes 2 and 3 stuck at 1, the kernel
store's port_read stuck at 0 as the stall condition, and at revision B's
top also bit 12 of the constant in lane 2's 'component_value <
-CLASS_ONE_LIMIT' inverted, which the top-level bench does not tell apart and
for which no better test has been written), coverage, DRC (308 of 1,540 windows, stock-rule markers aside), LVS, and
the record item, which compares the run's figures with runs/signoff.csv
(18 of 18).

Own checks on the record top: floorplan (outline 541.104 x 270.576 um, 0.024
um from 2:1; M7 bands; 0 top shapes on reserved M7; SLVT 1.1%) PASS, with its
planted M7 shape and planted outline caught; scan shift through every chain
PASS, with its planted fault in chain 44 caught; checks/ir_top: the top's
share at most 1.41% (VDD at u_lane0's pins), the sum with the partition's
own at most 2.31%, PASS, with the planted tenfold partition power caught
(22 items fail).

``make views-noe_top`` and ``make views-noe_top_half_even`` (each with its
level's GDS held by -o) wrote the hand-off views of both tops in
build/views: GDS, LEF, Liberty at SS, TT and FF, each corner in a session of
its own, the netlist, sign-off's SPEF at each corner and the SDC of each
mode. The fast view's clock-to-output at m_axis_tvalid starts at 210.7 ps
against 386.6 ps in the slow view and 274.3 ps in the typical one; the
mean register clock arrival at SS without derates is 704.89 ps
(noe_top_clock.txt).

``make views-noe_top`` was first given without holding the top's GDS (-o):
make followed the top's prerequisites to the lane, whose stamp no longer
matches the scripts (they changed after run record 019), and synthesized
and floorplanned the lane again in the linked folder of run record 019's partitions before
it was stopped in global placement. The files it wrote compare equal, byte
for byte, to those of the empty-folder build of run record 021 (s11c:
1_2_yosys.v, 1_synth.odb, 2_1_floorplan.odb, 2_floorplan.odb,
3_2_place_iop.odb and their SDC); the lane's placed, routed and final
databases, its views and its sign-off run were not touched.

9 Continuous integration
------------------------

``.ci/run`` on a clean clone of 6f005b5, empty HOME: 4 passed, 0 failed.

10 Not done
-----------

- Release 1.0: the single ``make signoff`` from an empty folder with these
  scripts, and ``make release`` after it; the top's ir item stays open as a
  fault of the tool, so neither top can end SIGNOFF PASS.
- Flat timing: the top's port budgets in the flat check count from the
  mean of every register of the flat layout, where the top and its
  sign-off count from the top's own registers (setup -18.96 ps at
  m_axis_tdata[73], +10.3 ps in the top's sign-off); lane 2's clock pin
  behind 164 um of the top's net (hold -2.20 ps inside lane 2).
- The setup uncertainty at the partitions' pins (section 5), and the top's
  tree, whose free-running subtree went into the channel with the one other
  placement tried (section 6).
- The corner turn's utilization, 48.1% against 46% +- 2.
