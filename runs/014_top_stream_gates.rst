The top's stream buffer gates, its handshake pins and a second repair round
===========================================================================

1 What run record 013 left at the top
-------------------------------------

Sign-off of the top read setup -126.3 ps at SS on 36 endpoints, all from
m_axis_tready (runs/reports/signoff_noe_top.txt of run record 013). The worst
paths, read in build/signoff/noe_top/timing/func/SS/setup.rpt:

- To the stream buffer's 15 memory clock gates and the head's gate
  (-126.3 to -97.2 ps): m_axis_tready reached each gate enable through
  pop, head_free, head_bypass and memory_write, and a gate's enable is
  checked at its own clock pin, which lies ahead of its branch (583 ps into
  the tree against the budget reference's 840 ps). The input delay of the
  specification (400 ps) left the logic 137 ps; it took 262 ps.
- To the counters (reserved, beat_index, memory_count) and the sequencer
  (input_ready, state), -72.6 to -9.5 ps: m_axis_tready sat at the east end
  of the south pin span (418.1 um), and the control logic at 180 to 275 um.
  The input buffer's net was repeated five times along the strip
  (rebuffer2530 to rebuffer2507), 200 ps in all.

2 Changes
---------

- RTL (rtl/noe_stream_out.sv): each memory gate now opens for every pushed
  beat at the write pointer, also when the beat goes to the head register.
  write_select and memory_count still advance only for a beat that stays
  in the memory, so the copy is never read; it can only be written while
  the memory is empty. m_axis_tready reaches only the head's gate enable,
  as head_wanted & (~head_valid | (port_enable & m_axis_tready)), with
  head_wanted from registers and the push. Two assertions hold the head's
  enable to the old expression and every push to a memory write while the
  memory holds beats. All 11 bench runs pass with the same figures
  (frame_cycles 30,101, stall_cycles 0); bench, coverage and mutants of the
  top pass (the mutants' survivors are the five listed in the README).
  Specification section 13.4 lists the change after the freeze.
- Floorplan (flow/noe_top/floorplan.tcl): the handshake and side-band pins
  of both streams stand in the middle of the interleaved data bits (about
  267 um) instead of at the two ends of the span.
- Clock tree (flow/noe_top/cts_partition_clocks.tcl): see section 3.
- ECO rounds (flow/lib/eco_repair.tcl, eco_extract.tcl, flow/flow.mk): see
  section 4.

3 A clock net over the corner turn
----------------------------------

The first run of the new RTL and pins (this session, killed in its repair
round) ended detailed routing with 183 markers that six iterations did not
reduce: 115 shorts on M6, 19 on M7, 14 V6 cut spacing and 15 metal spacing,
at y = 45 to 51 um over the corner turn, all on clknet_leaf_0_clk_core.
Global routing had already reported 206 gcells over capacity, every one on
that net. The tree builder had hung the clock pins of lanes 0 and 2 (west)
on a leaf buffer in the east channel (330.9, 148.1 um); the clock net repair
then put a repeater (wire2455) in the west channel, at (209.7, 161.6 um),
ahead of the two pins. North of the strip, a wire from one side channel to
the other can only cross the corner turn, whose horizontal layers are
blocked. The partition clock script already moved a pin whose own driver
lay beyond a partition; it looked only at the repeater next to the pins.

It now follows the way back through the repair's repeaters (wire*), and a
pin whose way crosses the corner turn is moved to the latest tree net on its
own side that is not later than its old driver; repeaters left driving
nothing are removed. In this run (4_1_cts.log):

    u_lane0 clock pin taken from wire2455 across a partition to net2450 (172.8 ps, was 452.6 ps)
    u_lane2 clock pin taken from wire2455 across a partition to delaynet_91_clk_core (473.5 ps, was 484.0 ps)
    repeater wire2455 drives nothing and is removed
    least crossing margin 25.9 ps with shifts TOP 0.0 u_corner_turn 115.0 u_lane0 375.0 u_lane1 150.0 u_lane2 10.0 u_lane3 120.0

Lane 0's pin gets a delay chain of 25 tree buffers (381.5 ps). Global
routing then ended with no overflow, and detailed routing with 3 markers
(M2 spacing) after its six iterations, which the repair round's routing
cleared (0 markers).

4 Results of the flow
---------------------

The top was rebuilt from synthesis with the flow of commit 4708b78 at 8
threads (make -f flow/flow.mk flow-noe_top-final), on the partitions' views
of run record 013. The lane and the corner turn were not rebuilt.

=========================================  ==============================
Step (top)                                 This run
=========================================  ==============================
Tree stage, repair on placement estimates  setup -27.0 ps at the head's
                                           gate enable; hold repair found
                                           4,825 endpoints (placed cells
                                           13,811 before it, 20,230 after)
Global routing                             0 overflow
Detailed routing                           8,339 markers in the first
                                           iteration, 3 (M2 spacing) after
                                           six
Swap to SLVT on extracted wires            setup +4.5 ps, hold -20.1 ps,
                                           no swap
First repair round                         33 leaf buffers; hold repair at
                                           569 endpoints; ended at setup
                                           +1.5 ps, hold +16.5 ps on its
                                           estimates; 963 cells changed,
                                           0 markers after routing
=========================================  ==============================

Sign-off of this database (whole run, build/signoff/noe_top, this session)
read setup -0.2 ps at SS on 2 endpoints (m_axis_tready to
u_stream_out.memory_count[3], s_axis_tvalid to u_stream_in.beat_count[5]),
hold -2.2 ps at FF on one (s_axis_tdata[182] to u_stream_in.load_data[182]),
slew up to 350.9 ps at 6 pins, and passed every clock item, so that the
pending row on the top's clocks had to go. Its levels item failed: the
partitions' reports of run record 013 predated the RTL change, which their
inputs include; both partitions then had whole runs again (section 5).

A new extraction of the first round's database, in a session of its own,
read setup +1.4 ps and hold -4.7 ps: the round times the nets that it
changes on placement estimates. A second round on that extraction (the
same script; setup repaired to a margin of 5 ps) ran in an experiment
folder at 8 threads with the commands that flow/flow.mk now gives the top,
and was taken over into the build with its stamp:

=========================================  ==============================
Second round (top)                         This run
=========================================  ==============================
Leaf buffers                               0
Slew repair                                4 nets, 2 buffers
Hold repair                                149 endpoints; hold +17.9 ps
Setup repair to 5 ps                       setup -7.6 ps on its estimates
Cells changed, markers after routing       243, 0
Own extraction of the result               setup +0.3 ps, hold +11.8 ps,
                                           3 slew pins
Final report                               setup WNS +0.27 ps, TNS 0
=========================================  ==============================

Setup repair to the margin made the round's own estimate worse (+1.2 to
-7.6 ps); its extraction read +0.3 ps. A round without the margin, run
first in the same folder and stopped during its routing, had left setup at
+1.2 ps on its estimates.

5 Sign-off
----------

The partitions' whole runs (``--record``) were repeated on their databases
of run record 013, since the RTL change is among their inputs: both end in
``SIGNOFF OPEN`` with the figures of run record 013 (lane 24 passed, open:
ir, slack, clocks; corner turn 23 passed, open: ir, slack, clocks,
electrical; runs/reports/signoff_noe_lane.txt, signoff_noe_corner_turn.txt).

The top's whole run on the second round's database first ran beside the
partitions' runs. Its power and ir checks ran while the lane's report was
being written again, counted the lane with no power of its own (77.1 mW for
the top in all, against 298.5 mW), and its levels item found no run of the
lane's; that run was set aside, and the top's whole run repeated once the
partitions' runs had ended:

==================================  =====================  =====================
Top                                 Run record 013         This run
==================================  =====================  =====================
Cells, routed                       23,274                 21,461
SLVT share                          1.8%                   0.8%
Final report, setup WNS / TNS       -125.6 ps / -2.5 ns    +0.27 ps / 0
Sign-off setup at SS                -126.3 ps (36)         -2.9 ps (1)
Sign-off hold at FF                 -0.3 ps (1)            +19.7 ps, met
Slew at SS (limit 320 ps)           354.8 ps at 3 pins     350.5 ps at 3 pins
Clocks (port skew, clock slew)      port skew 79.4 ps      pass
Sign-off ir, VDD (tool)             4.0556%                4.0556%
Verdict                             OPEN, 24 passed        OPEN, 25 passed
==================================  =====================  =====================

Own checks on the routed top of this run (the commands of make checks-scan,
checks-floorplan, checks-reset, checks-flat and checks-ir-top, run directly,
without the flow's prerequisites): scan shift passes through every chain of
the top with the planted fault caught (runs/reports/scan_shift_noe_top_route.txt);
the floorplan checks pass at every level and catch the planted M7 shape
(runs/reports/floorplan_route.txt); the four-state reset simulation passes
and its negative run fails; the top's drop at the partition pins reads at
most 1.25% (top cells 1.07%), and 1.85% with a partition's own drop, and the
planted run fails (runs/reports/ir_top_route.txt, with the power of the
repeated whole run). Flat timing (runs/reports/flat_timing_final.txt) fails on setup
-33.1 ps at SS from the sequencer's pass_index to u_lane3/setup[25], the
lane's own miss, and on two stall-loop segments (the lane's flag to conflict
pin 117.6 ps against 80 ps, the flag clock's lead 117.0 ps against 40 ps);
hold is met at FF (+3.6 ps), and the loop has +164.7 ps of slack.

6 Noticed and left
------------------

- A first attempt at a residual hold step for the corner turn (a delay
  buffer in front of each endpoint that hold repair leaves) was dropped
  unused: in the flow's session the two scan inputs have 25 ps of setup
  slack at SS, since the flow times scan_in at the 533 ps port budget in the
  functional mode, and a BUFx2 takes about 30 ps there. A second round on
  the corner turn alone (its own extraction, the same script) moved its
  setup from -72.0 ps to -63.3 ps in its own extraction; it was not taken
  over.
- The top's tree stage still adds about 6,400 hold buffers (run record 013:
  7,779), for the reasons of run record 013, section 5.
- The global-route step of the top allows overflow (flow/noe_top/global_route.tcl);
  the 206 gcells over the corner turn in this run's first attempt went on
  to detailed routing unchecked.

runs/images/noe_top_route.png is drawn from the final database of this run
by flow/lib/placement_picture.py (as in ``make pictures-route``).
