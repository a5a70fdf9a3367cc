Lane placement
==============

1 Result
--------

The lane was placed on the 175.4 x 114.5 um floorplan with the Booth/ABC
netlist, the scan swap after the floorplan, chains stitched by location after
global placement, port buffers beside their pins and a setup repair after
detailed placement. Hold waits for the clock tree. Figures at SS (setup) and
FF (hold), with placement parasitics, are listed below.

==========================  ==============  ==============  ==============
Figure                      First run       Booth, ABC      Final
==========================  ==============  ==============  ==============
Core (um)                   168.9 x 105.8   173.2 x 112.3   173.2 x 112.3
lane_index input delay      533 ps          0               533 ps
Cells (without taps)        32,928          46,483          46,525
Logic area (um2)            4,088           5,256           5,276
Utilization                 54.8%           56.4%           56.5%
SLVT share                  12.5%           3.9%            5.8%
Setup WNS (ps)              -137.0          -19.6           -87.8
Setup TNS (ns)              -26.2           -0.12           -4.4
Hold WNS at FF (ps)         -4.6            -2.3            -2.3
Scan chains                 8 x 307         8 x 307         8 x 307
==========================  ==============  ==============  ==============

Synthesis takes about 1 minute, the floorplan 1.5 and placement with its
repair 9 (4 threads).

2 Worst paths
-------------

In the final run lane_index has the ordinary 60% input budget, as the
sign-off configuration now requires of every input. The strap feeds the read
address and twiddle index logic without a register, and 62 endpoints miss,
all in the twiddle tables::

    lane_index[0] (in)                       533.3 input external delay
    input74/Y (BUFx12f_ASAP7_75t_SL)  ...    13 gates
    g_butterfly[1].u_butterfly.u_twiddle.wi[10]/D    slack -87.8

Registering lane_index in the lane (two flops) removes these paths; with the
strap at 0 ps the same netlist gave -19.6 ps.

The worst register path is the stall loop's first segment, the flag register
to the conflict pin, which has 80 ps::

    conflict$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)   50.9
    _35140_/Y (INVx3_ASAP7_75t_SL)                 23.9
    output217/Y (BUFx6f_ASAP7_75t_SL)              23.7
    conflict (out)                                 99.5    slack -19.5

(-33.4 ps in the final run). SDFH has only QN, so the flag needs an inverter,
and the port keeps its buffer. The plan clocks the flag registers 60 ps early
at the clock tree, which ideal clocks do not show. The stall input reaches
the gate enables and counters with 19.7 ps to spare, write_valid and pass_*
with 1.8 and 0.2 ps.

3 Open
------

Utilization at placement is 56.4%, over the 52% target by more than the
project check allows (4 points): global placement, port buffering and repair
added 23% to the cell count. A core sized for the routed figure would be
about 21,100 um2 (190 um wide), which widens the top to about 525 um.
The project check (flow/check_floorplan.py) fails on this item and passes the
others: keep-outs, pin sides, bank orientation and channels, eight chains of
307 or 308 flops on clk_core, layers M1 to M6 and supply pins on M6.
