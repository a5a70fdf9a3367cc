Lane placement
==============

1 Result
--------

The lane was placed on the 175.4 x 114.5 um floorplan with the Booth/ABC
netlist, the scan swap after the floorplan, chains stitched by location after
global placement, port buffers beside their pins and a setup repair after
detailed placement. Hold waits for the clock tree. Figures at SS (setup) and
FF (hold), with placement parasitics, are listed below.

==========================  ============  ============
Figure                      First run     This run
==========================  ============  ============
Netlist                     speed script  Booth, ABC_AREA
Core (um)                   168.9 x 105.8 173.2 x 112.3
Cells (without taps)        32,928        46,483
Logic area (um2)            4,088         5,256
Utilization                 54.8%         56.4%
SLVT share                  12.5%         3.9%
Setup WNS / TNS (ps)        -137.0 / -26,249   -19.6 / -118
Hold WNS at FF (ps)         -4.6          -2.3
Scan chains                 8 x 307       8 x 307
Runtime, synthesis to place about 12 min  about 13 min
==========================  ============  ============

2 Worst paths
-------------

The worst endpoint is the stall loop's first segment, the flag register to
the conflict pin, which has 80 ps::

    conflict$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)   50.9
    _35140_/Y (INVx3_ASAP7_75t_SL)                 23.9
    output217/Y (BUFx6f_ASAP7_75t_SL)              23.7
    conflict (out)                                 99.5    slack -19.5

SDFH has only QN, so the flag needs an inverter, and the port keeps its
buffer. The plan clocks the flag registers 60 ps early at the clock tree,
which this run with ideal clocks does not show. The stall input reaches the
gate enables and counters with 1.5 ps to spare (stall to write_select[1]).
The remaining internal misses are 2 to 4 ps on stage 2 products
(g_butterfly[1].u_stage2) and on the result register.

3 Open
------

Utilization at placement is 56.4%, over the 52% target by more than the
project check allows (4 points): global placement, port buffering and repair
added 23% to the cell count. A core sized for the routed figure would be
about 21,100 um2 (190 um wide), which widens the top to about 525 um.
The project check (flow/check_floorplan.py) fails on this item and passes the
others: keep-outs, pin sides, bank orientation and channels, eight chains of
307 or 308 flops on clk_core, layers M1 to M6 and supply pins on M6.
