First synthesis and partition sizes
===================================

1 Result
--------

The first synthesis of each level was run at 888.8 ps against the SS
libraries, with LVT and RVT open to mapping and SLVT left to repair. Its cell
counts stand against the plan's estimates in the table below.

======================  ========  ==========  =======  ==================
Level                   Planned   Synthesis   Flops    Logic area (um2)
======================  ========  ==========  =======  ==================
noe_lane                22,000    28,021      2,459    3,456
noe_corner_turn         20,000    8,963       1,839    1,142
noe_top (own cells)     10,000    12,507      4,782    about 2,100
======================  ========  ==========  =======  ==================

The lane came out 27% over the estimate and the corner turn at less than half
of it. The lane was synthesized again with Booth multipliers and ABC's
delay-driven script (record 002), which gave 37,689 cells and 4,298 um2, and
its floorplan is sized from that netlist. The corner turn's second synthesis
with the same settings gave 10,306 cells and 1,207 um2. The top's count
excludes the five partition instances.

2 Sizes
-------

Utilization counts cells, taps and macros over the core. The scan swap adds
0.073 um2 to each flop (DFFHQNx1 to SDFHx1), and the banks take 16.72 x 84 um
each. The core is sized from these at the plan's targets, as the table below
shows.

==================  ===========  ==========  ==========  =====================
Level               Logic+scan   Macros      Target      Core (die)
==================  ===========  ==========  ==========  =====================
noe_lane            4,477        5,618       52%         173.2 x 112.3 (175.4 x 114.5)
noe_corner_turn     1,341        11,236      46%         114.9 x 238.7 (117.1 x 241.0)
==================  ===========  ==========  ==========  =====================

The lane's height was chosen so that the top comes out near 2:1. The corner
turn is two lanes and one 12 um channel high, and the top is then
496.2 x 259.4 um with 2.16 um margins and a 16.3 um strip for its own logic
(ratio 1.91). Die edges sit on the 0.432 um grid of sites and M5 tracks, and
heights on the 2.16 um grid of rows and M4 tracks.

3 Not checked
-------------

The top's own area is read from the synthesis report less the partitions'
view areas, so it is an estimate until the top is placed.
