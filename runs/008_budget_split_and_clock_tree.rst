Corner-turn budget split and the first clock trees
==================================================

1 Cause
-------

The corner turn's first placement missed by 106.2 ps on the result crossing
from the lanes (run record 004). The lane drives result_data, result_lane and
result_valid from its result register in about 100 ps, while the corner turn
decodes the route and passes both banyan levels before its switch register,
360 to 390 ps against its 355.5 ps. The stall OR took 214 ps against its
150 ps segment.

The first clock-tree runs then failed in four ways, each read from the
tree's own log or from a report of the tree's database:

- Bank clock pins joined to the nearest register leaf landed on gated
  leaves (``bank u_bank0.u_ram clocked from clknet_1_1__leaf_u_write...``).
- Joined to one shared leaf net, the eight corner-turn banks saw 663.5 ps of
  clock latency at FF against 268.5 ps at their address registers, and hold
  repair stopped at its buffer limit (``RSZ-0060 Max buffer count reached``,
  worst hold -263.2 ps at ``u_kbank3.u_ram/addr_in[7]``).
- Leaf clusters of 17 to 20 sinks gave 222 ps of clock slew at FF.
- The early tap of the flag register read 0 ps of arrival, because the timing
  graph was not updated, and the register went to the clock root.
- With scan_en free in the flow, its spread to every scan flop and clock gate
  was timed against the functional port budget (-121.0 ps at
  ``g_load[1].u_gate.u_icg/SE``) and hid the real paths.

2 Fix
-----

- The result crossing gives 20% of the period to the lane and 60% to the
  corner turn, and the corner turn's stall segment is 230 ps, the measured
  214 ps with margin (specification, sections 5.3 and 10.2). The lane's stall
  input no longer charges the gate lead twice (483.8 ps input delay).
- Bank clock pins are held off the tree and fed afterwards through a buffer of
  their own from the nearest leaf that only buffers clock, with a repeater for
  every 40 um (flow/lib/cts_finish.tcl). The flag register moves up the tree
  until it leads its leaf (43.3 ps in the lane, 60 ps planned).
- Leaf clusters of at most 12 sinks within 20 um; tree wires estimated on M5.
- In the flow only, scan_en has no setup check in the functional SDC; the
  shift mode times it.

The placement and tree figures of the final runs are listed below, from the
flow's logs at commit 110a93d (``worst slack max`` / ``min`` after the
placement repair and after the tree's own repair).

=====================================  ============  =============  ==============
Figure                                 Lane before   Lane           Corner turn
=====================================  ============  =============  ==============
Placement setup WNS (ps)               -26.3         -5.0           -1.7 (-106.2)
After the tree, setup WNS (ps)         not built     -19.4          -2.3
After the tree, hold WNS at FF (ps)    not built     +11.9          +10.6
Hold buffers of the tree's repair      not built     2              3,915
Bank clock (buffers, distance)         not built     1, 13-63 um    1-5, 2-177 um
=====================================  ============  =============  ==============

3 Left open
-----------

The corner turn's north banks are 144 to 177 um from the nearest ungated
register, so their clocks arrive through up to five repeaters, late against
the address and data registers, and hold repair adds 3,915 buffers. The
corner turn's tree also carries 14 balancing buffers ahead of its register
branch (566 ps clock tree latency in its slow view against about 315 ps in
the lane), which the top's tree has to absorb. The lane's 43.3 ps early
clock is 16.7 ps short of the plan's 60 ps, which the loop's slack covers.
