================================
Gorgan-NOE integration datasheet
================================

1  The Block
============

Gorgan-NOE is the normal-operator engine of an MRI reconstruction accelerator in ASAP7. It takes a
64 x 64 coil image on a 256-bit AXI4-Stream input, runs the 2D FFT of the zero-padded 128 x 128
frame, the kernel multiply and the inverse 2D FFT, and returns the cropped image on a 256-bit output
stream, with a 16-bit register ring for control (specification, section 1).

The chip places noe_top as one hard block, with the four lanes and the corner turn placed inside
it. The levels are listed below with their fakeram_256x128 banks (specification, sections 1.1
and 13.3).

===========  ===============  ==================  ======  =====================================
Level        Module           Instances           Banks   Sign-off levels, revisions A and B
===========  ===============  ==================  ======  =====================================
Lane         noe_lane         u_lane0 to u_lane3  4 each  noe_lane, noe_lane_half_even
Corner turn  noe_corner_turn  u_corner_turn       8       noe_corner_turn
Top          noe_top          the block           none    noe_top, noe_top_half_even
===========  ===============  ==================  ======  =====================================

The revisions are listed below (specification, section 6.3, run record 015).

========  ============  ==========================================================================
Revision  Rounding      How it is built
========  ============  ==========================================================================
A         half up       RTL to GDS at every level
B         half to even  ECO of revision A's routed lane, at most 500 cells added or moved, with the
                        lane's tree, pins and outline frozen, inside revision A's routed top
========  ============  ==========================================================================

Both revisions have the same outline, pins and supply pins. The make target eco-noe_top stops unless
the revision B lane's LEF equals revision A's (eco/eco.mk).

2  Outline and Pins
===================

2.1  Outline
------------

The outline and the partitions inside it are listed below, each partition by its lower left
corner (specification, section 11.1, flow/noe_top/config.mk and flow/noe_top/floorplan.tcl, read
back from the routed top of run record 014). The origin is the die's lower left corner, and the
lanes' bank rows lie along the west and east die edges.

=============  ====================================  ===========  ====================
Item           Position (um)                         Orientation  Size (um)
=============  ====================================  ===========  ====================
Die            (0, 0) to (541.104, 270.576)                       146,410 um2, 2.000:1
Core           (1.080, 1.080) to (540.000, 269.460)
Top strip      (0, 0) to (541.104, 27.456)
u_lane0 (NW)   (2.160, 153.936)                      MY           197.856 x 114.480
u_lane1 (NE)   (341.088, 153.936)                    R0           197.856 x 114.480
u_lane2 (SW)   (2.160, 27.480)                       R180         197.856 x 114.480
u_lane3 (SE)   (341.088, 27.480)                     MX           197.856 x 114.480
u_corner_turn  (212.016, 27.456)                     R0           117.072 x 240.960
=============  ====================================  ===========  ====================

2.2  Pin Map
------------

All 665 signal pins are on the south and west edges (specification, section 11.3). Each is a
0.024 x 0.240 um rectangle at the die edge, centred on a 0.048 um track (flow/lib/layout.tcl). The
pins are listed below from west to east and from south to north, with their positions in the
routed top of run record 014. The interface specification, section 1, describes the ports.

+-------+-------+-------------------------------------------------------+----------------------------+
| Edge  | Layer | Pins in order                                         | Position (um)              |
+=======+=======+=======================================================+============================+
| South | M5    | s_axis_tdata[0], m_axis_tdata[0], s_axis_tdata[1],    | x = 122.988 to 418.092,    |
|       |       | m_axis_tdata[1] and on to bit 127, input and output   | 527 pins 0.528 or 0.576    |
|       |       | bit by bit. Then s_axis_tvalid, s_axis_tlast,         | apart, centred on the      |
|       |       | s_axis_tuser, s_axis_tready, m_axis_tvalid,           | corner turn (x = 270.552). |
|       |       | m_axis_tlast, m_axis_tuser[0] to [7], m_axis_tready.  | Handshakes at x = 266.604  |
|       |       | Then bits 128 to 255, interleaved as before.          | to 274.476.                |
+-------+-------+-------------------------------------------------------+----------------------------+
| West  | M4    | clk_core, clk_ring, rst_core_n, rst_ring_n,           | y = 1.500 (clk_core) to    |
|       |       | test_mode, scan_en, ring_in_data[0] to [15],          | 21.228 (scan_out[47]),     |
|       |       | ring_in_valid, ring_in_ready, ring_out_data[0] to     | 138 pins 0.144 apart,      |
|       |       | [15], ring_out_valid, ring_out_ready, scan_in[0] to   | beside the strip           |
|       |       | [47], scan_out[0] to [47].                            |                            |
+-------+-------+-------------------------------------------------------+----------------------------+

The north and east edges have no pins. The handshakes stand in the middle of the data bits, next
to the stream buffers' control, because m_axis_tready at the east end of the span took 200 ps of
repeaters (run record 014).

``make flow-noe_top-final`` writes the routed top's DEF (6_final.def in the top's results folder),
which holds the exact pin shapes. ``make views-noe_top`` writes the top's hand-off LEF
(build/views/noe_top/noe_top.lef) with the same pins and each shape's own obstruction (section 8).
Neither file is committed.

3  Routing Resources
====================

The layers of the top are listed below (specification, section 11.4, flow/noe_top/config.mk and
flow/noe_top/pdn.tcl).

========  ====================================================================================
Layer     Use in the block
========  ====================================================================================
M1 to M6  signals, M1 and M2 rails, M5 and M6 straps, all blocked over each partition by
          the partitions' LEFs
M7        top signals and supply straps, vertical, 0.064 um pitch, one third of the tracks
          reserved for the chip's HBM bus and blocked
M8, M9    supply straps only, 1.600 um wide on a 10 um pitch, the supply pins on M9
========  ====================================================================================

The top's signals route on M1 to M7 by the specification, and the flow's router starts at M2
(MIN_ROUTING_LAYER). The reserved M7 tracks are listed below (specification, sections 11.4 and 12,
and flow/noe_top/floorplan.tcl).

=======================  ===============================================================
Item                     Value
=======================  ===============================================================
Band                     16 tracks (1.024 um) every 48 tracks (3.072 um), full die height
Band k (k = 0 to 175)    x = 3.072 k to 3.072 k + 1.024 um from the die's west edge
Reserved                 2,816 of the 8,454 tracks, in 176 bands
Blockage                 one M7 routing obstruction over each band
Top shapes on the bands  none, signal or supply
=======================  ===============================================================

The reserved positions are fixed before the supply grid is built, and the top's M7 straps (0.544 um
wide, 12.288 um pitch) stand in the free 2.048 um of each period. The floorplan check fails on any
M7 shape on a reserved track and on a band without a blockage, and it passes on the routed top of
run record 014 (specification, section 13.3). The bands count from the block's west edge, so
integration must confirm that the block's placement puts them on the tracks of the chip's bus.

4  Supplies
===========

4.1  Supply Pins and Bumps
--------------------------

The block has one supply domain, VDD and VSS, without power switches (flow/noe_top/pdn.tcl). The
supply pins of the routed top of run record 014 and the bump array that the drop analysis assumes
are listed below. Chip integration must confirm the bump array (specification, section 12, and
flow/bump_sources.py, which ``make power-sources`` runs).

===========  ====================================================================================
Item         Value
===========  ====================================================================================
VDD pin      M9, 54 vertical straps 1.600 um wide, centres x = 8.08 + 10 k um (k = 0 to 53),
             y = 1.071 to 269.469 um
VSS pin      M9, 54 straps as VDD, centres x = 3.08 + 10 k um
Bump grid    assumed, 40 um, alternating VDD and VSS bumps on M9, the first at (20, 20) um from
             the die's lower left corner, VDD where column + row is even
Bumps        14 x 7 on the block, 49 VDD and 49 VSS, 16 um pads
Feed points  490 on VDD and 940 on VSS, on every strap of the pad's net within 8 um of its centre
===========  ====================================================================================

With a 10 um strap pitch per net, each VDD pad lands on one VDD strap and each VSS pad on two.
Below the pins, M8 straps tie to M9, and M7 straps drop through vias onto the partitions' M6
supply pins, from which their M5 and M6 straps and M1 rails carry it on. The drop checks take the supply at
0.7 V (the top's own drop check, run record 014), which integration must confirm.

4.2  Static IR Drop Budget
--------------------------

The 3% static IR drop limit is split between the levels as listed below, because their drops add
(specification, section 12, and the locked limits of each level). The top's share runs from the
bumps to the partitions' M6 pins, with M8 and M9 at the kit's 0.401 ohm a square. The measured
drops are those of run record 024.

==================================  =====  =====================================================
Level                               Share  Measured
==================================  =====  =====================================================
Top (bumps to partition M6 pins)    2.0%   1.41% by the own check (specification, section 13.3)
Each partition (M6 pins to cells)   1.0%   lane 0.90%, corner turn 0.80% (sign-off)
Worst path, top plus one partition  3.0%   2.31% by the own check (specification, section 13.3)
==================================  =====  =====================================================

Sign-off's ir check at the top, which takes each partition as one node, reads 4.09% (section 9).

4.3  Power
----------

The power figures are listed below. Bank power is an assumption, and the other figures come from
sign-off's power check in run record 014, on the workload bench's activity without glitch power.

=================  ===========================================  ==========================================
Item               Figure                                       Source
=================  ===========================================  ==========================================
Bank               5 mW each, 24 banks (assumed)                specification, section 12, locked limits
Bank rows          about 2.6 W/mm2 in a lane's row, about       specification, section 12
                   2 W/mm2 along the west and east edges
Lane               55.36 mW                                     sign-off of the lane, run record 014
Corner turn        74.28 mW                                     sign-off of the corner turn, run record 014
Top's own cells    2.81 mW                                      top's own drop check, run record 014
Block              298.5 mW                                     sign-off of the top, run record 014
=================  ===========================================  ==========================================

4.4  The Typical-Only Bank View
-------------------------------

The fakeram_256x128 bank has a typical Liberty view only, and no layout in the kit. What rests on
that view is listed below.

============  ===================================================================================
Item          Effect
============  ===================================================================================
Bank timing   The view is derated by 10% early and late at every corner, twice the cells' 5%.
              Bank paths at SS and FF, the 218 ps read (specification, section 5.1) and the
              50 ps input hold (its section 10.2) are estimates.
Power, IR     Every power and drop figure takes 5 mW a bank in place of the view's own power
              (run record 009), so sections 4.2 and 4.3 are estimates.
Layout        The banks are empty cells in the GDS of every level (GDS_ALLOW_EMPTY in config.mk).
============  ===================================================================================

Integration must obtain the bank's views at every corner and its layout, and repeat the bank
timing, power and drop analysis with them.

5  Clocks, Resets and Modes
===========================

5.1  Clocks
-----------

The clocks are listed below (specification, section 9.1, and the SDC of the top by mode). They are
asynchronous to each other.

========  ====================  =====  ==============================================================
Clock     func                  shift  Domain
========  ====================  =====  ==============================================================
clk_core  888.8 ps (1.125 GHz)  10 ns  datapath, sequencer, core registers, partitions
clk_ring  10 ns (100 MHz)       10 ns  ring node, ring end of the handshake
========  ====================  =====  ==============================================================

Both clocks carry 25 ps of setup and 10 ps of hold uncertainty, and cells and nets are derated by
5% early and late. The only crossings between the clocks are the
toggle handshake between the ring node and the core registers, with two-flop synchronizers each way,
and every path between the clocks is bounded to 888.8 ps without the clock trees.

The insertion of clk_core at the register clock pins is listed below in ps (latest arrival, with
the derates), from the flat timing of run record 023. The partitions' pins are delayed on purpose
(specification, section 9.4).

=============  =====================  =====================
Registers      SS, min / mean / max   FF, min / mean / max
=============  =====================  =====================
Top            657.1 / 690.2 / 729.4  400.8 / 429.8 / 469.0
Corner turn    633.9 / 701.6 / 733.4  409.4 / 451.5 / 478.3
Lanes 0 to 3   591.9 to 738.9         383.2 to 470.6
All levels     591.9 to 738.9         383.2 to 478.3
=============  =====================  =====================

No insertion of clk_ring is recorded, and integration must read it from the top's timing.

5.2  Resets
-----------

The reset pins are listed below (specification, sections 9.2 and 9.3).

==========  ======  =====================================  =======  ================================
Pin         Active  Synchronization                        Minimum  Ready after release
==========  ======  =====================================  =======  ================================
rst_core_n  low     two flops on clk_core, registered      40 ns    s_axis_tready is 1 by the 8th
                    again in the top and each partition             rising clk_core edge
rst_ring_n  low     two flops on clk_ring                  40 ns    ring_in_ready is 1 by the 6th
                                                                    rising clk_ring edge
==========  ======  =====================================  =======  ================================

Both pins are asynchronous, and each synchronized reset is also synchronized into the other domain.
Behind the synchronizers every reset is synchronous, because no ASAP7 scan flop has an asynchronous
reset, so both clocks must run while a reset is asserted. The 40 ns are four clk_ring cycles, 20 ns
for the clk_ring synchronizer, 10 ns of sampling uncertainty and core reset pipeline, and 10 ns of
margin. In test_mode each synchronizer passes its pin straight through. A reset pin reaches its
synchronizer within 888.8 ps, without a hold check. The kernel banks are not reset, so a kernel
frame must come after power-up before the first image frame (interface specification, section 2.2).

5.3  Modes
----------

The modes are listed below (specification, section 9.1).

=====  =======  =========  ==========================================================================
Mode   scan_en  test_mode  Behaviour
=====  =======  =========  ==========================================================================
func   0        0          normal operation
shift  1        1          chains shift at 100 MHz on both clocks, clock gates open, bank ce held low,
                           reset synchronizers bypassed
=====  =======  =========  ==========================================================================

scan_en and test_mode are static mode pins, and scan_en must reach every scan flop and clock gate
within one shift period (10 ns).

6  Port Budgets
===============

The port budgets of the top are listed below (the locked limits and sign-off configuration of the
top, and its SDC by mode). They assume a BUFx2_ASAP7_75t_R driving every input and 10 fF on every
output, which integration must confirm against the chip's drivers and loads. The delays count from
the mean clock arrival at the top's registers of the named clock, so the chip's registers at the
far end must be clocked at that arrival. For clk_core it is 643.4 ps at SS, 487.5 ps at TT and
402.1 ps at FF, and for clk_ring 108.8 ps, 76.7 ps and 59.3 ps, each register taken midway
between its early and late arrival (sign-off's clock arrival figures, run record 023); section 5.1
lists the latest arrivals. Every minimum delay is 0.

===============================================  ====  ========  ===========  ===============
Ports                                            Dir   Clock     Mode         Max delay
===============================================  ====  ========  ===========  ===============
s_axis_tdata/tvalid/tlast/tuser, m_axis_tready   in    clk_core  func         400 ps
s_axis_tready, m_axis_tdata/tvalid/tlast/tuser   out   clk_core  func         400 ps
the stream ports above                           both  clk_core  shift        6,000 ps
ring_in_data, ring_in_valid, ring_out_ready      in    clk_ring  func, shift  5,000 ps
ring_in_ready, ring_out_data, ring_out_valid     out   clk_ring  func, shift  5,000 ps
scan_in[46:0], scan_out[46:0]                    both  clk_core  shift        6,000 ps
scan_in[47], scan_out[47]                        both  clk_ring  shift        6,000 ps
rst_core_n, rst_ring_n                           in    none      func, shift  888.8 ps to the
                                                                              synchronizer
===============================================  ====  ========  ===========  ===============

In func the scan ports keep 533.3 ps on clk_core (6,000 ps on clk_ring for bit 47) with setup
unchecked, since scan data moves only in shift, and their hold is checked. scan_en and test_mode
are set by case analysis at sign-off and have no budget.

7  Scan
=======

The scan chains are listed below, from the flow's chain report of each level in the build folder,
the databases of run record 014. Each chain holds flops of one clock only, at most 1,000, and none
ends on the first stage of a synchronizer (specification, section 9.1).

=========================  =============  ========  =================  ============
Ports                      Level          Clock     Flops a chain      Flops
=========================  =============  ========  =================  ============
[8 l + 7 : 8 l], lane l    u_lane0 to 3   clk_core  307 or 308         2,461 a lane
[39:32]                    u_corner_turn  clk_core  229 or 230         1,839
[46:40]                    top            clk_core  671 (673 in 40)    4,699
[47]                       top            clk_ring  83                 83
48 chains                                                              16,465
=========================  =============  ========  =================  ============

scan_in[n] feeds the chain that leaves on scan_out[n]. Scan flops are SDFH cells swapped in by the
flow, and the chains are stitched by location, the top's again in the order of its clock tree. In
shift both clocks run at 100 MHz, since chain 47 shifts on clk_ring. Scan shift simulation passes
through every chain of every routed level (specification, section 13.3). The constraints know the
modes func and shift only.

8  Timing Views and Corners
===========================

The corners are SS (slow), TT (typical) and FF (fast), and the flow times every level at SS and FF.
One set of RC rules serves the slow and the fast corner (sign-off's note, run record 014).
``make views`` (flow/views.mk) writes the hand-off views of each level and revision (noe_lane,
noe_corner_turn, noe_top, noe_lane_half_even, noe_top_half_even) into build/views/NAME/, from the
level's final database and its sign-off run, which must exist.

===============  ==============================================================  =================
View             Written by                                                      File
===============  ==============================================================  =================
GDS              the flow's finish stage (partitions: banks as black boxes)      NAME.gds
LEF              write_abstract.tcl without -bloat_occupied_layers: each shape   NAME.lef
                 its own obstruction, so the top's reserved M7 tracks stay open
Liberty SS,      write_abstract.tcl, one corner a session, routed SPEF,          NAME_slow.lib,
TT, FF           propagated clocks, zero source latency, from the constraints    NAME_typical.lib,
                 without set_driving_cell                                        NAME_fast.lib
Netlist          the flow's finish stage (6_final.v)                             NAME.v
SPEF             sign-off's extraction at each corner                            NAME_SS.spef and
                                                                                 so on
SDC by mode      the constraints as sign-off read them at SS (write_sdc, with    NAME.func.sdc,
                 the built tree's reference pins and plain figures)              NAME.shift.sdc
===============  ==============================================================  =================

The Liberty views are written from the level's SDC with every set_driving_cell removed, because
the model writer counts the clock port's driving cell into every arc. The top reads the partitions'
views_6_final, whose LEF is written with -bloat_occupied_layers; the hand-off LEF is not. In run
record 018 the views were written for the lane, the corner turn and revision B's lane; the top's
and revision B's top were not, since the top's sign-off run was not complete when they would have
run. The top's TT session reads the partitions' typical views (views_typical_noe_top in
flow/views.mk). eco-noe_top writes the revision B top's GDS only; its netlist, SPEF and SDC are
revision A's, as the ECO leaves the top unchanged.

The model writer holds the setup and hold checks of a view's inputs at nominal delay: the 5%
derates of the level's own capture clock and of its data path from the pin are not in them. At
the corner turn's unload registers the fast view's hold check is 80.7 ps where the corner turn's
own derated timer reads 92.6 ps (run record 021). The top's SDC raises the hold uncertainty at
the corner turn's clock pin from 10 to 22 ps for this, and gives that pin the clocks' 25 ps of setup
uncertainty as well, since a pin's uncertainty replaces its clock's (noe_partition_views.sdc); the
lanes' pins keep the clocks' own. A chip-level
timer that reads the top's or a partition's Liberty view should likewise add about 5% of the
level's clock insertion at FF (the top's clk_core insertion is in its NAME_clock.txt at SS) to the
hold uncertainty of the level's inputs, and the same to their setup uncertainty at SS.

9  Open Items
=============

The design is not signed off. In the build of every level from an empty folder (run record 024,
which made the databases of run records 019, 020 and 023 again), the lane, the corner turn and
revision B's lane end SIGNOFF PASS in their release runs; the top and revision B's top pass every
item but the tool's lumped IR drop, which stays open as a fault of the tool.
Only SIGNOFF PASS at every level signs the block off. The open items are listed below, from the
sign-off pending list and the README's Open section.

==============  ================  ===================================================================
Item            Level             Figure
==============  ================  ===================================================================
IR drop         top               sign-off reads each partition as one node, pending as a fault of
                                  the tool; the own check stands in (section 4.2)
Utilization     corner turn       48.1% against 46% +- 2
==============  ================  ===================================================================

The hand-off views of section 8 were made by the last step of make signoff in run record 024, for
all five levels: GDS, LEF, Liberty at SS, TT and FF, each written in a session of its own, the
netlist, sign-off's SPEF at each corner and the SDC of each mode.

Integration must obtain or confirm the items listed below before the block is placed.

- The bump grid and the supply voltage (section 4.1).
- The bank views at every corner and the bank layout (section 4.4).
- The alignment of the reserved M7 bands with the chip's bus (section 3).
- The insertion of clk_ring, and that of clk_core after the closing build (section 5.1).
- The top's LEF and Liberty, and the hand-off set of section 8.
