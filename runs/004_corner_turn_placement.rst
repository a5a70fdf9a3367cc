Corner-turn placement and port buffers
======================================

1 Cause
-------

The first corner-turn placement missed by 88.8 ps, with 2,288 failing
endpoints, all on the switch registers. The input port drove the whole wire
to its buffer, which the placer had pulled next to the switch logic::

    lane_result_data[168] (in)     cap 24.3 fF  slew 193.8  delay 119.2
    input88/Y (BUFx2_ASAP7_75t_L)                           63.3

2 Fix
-----

After global placement every buffer that a port drives alone, or that alone
drives a port, is moved beside its pin (flow/lib/port_buffers.tcl), so that
the buffer drives the wire. The same step gives each scan port a buffer of
its own. The table below compares the runs.

==========================  ==============  ==============  ==============
Figure                      Before          After           Final
==========================  ==============  ==============  ==============
Setup WNS (ps)              -88.8           -73.3           -106.2
Setup TNS (ns)              -73.5           -87.6           -65.8
Port wire delay (ps)        119.2           6.0             9.2
Cells (without taps)        13,776          13,894          13,965
Utilization                 48.1%           48.1%           48.2%
Hold WNS at FF (ps)         -10.8           -8.1            -8.4
==========================  ==============  ==============  ==============

The final run differs from the second only in the lane-facing pins, which
moved by 0.048 um when the mirrored lanes were put 0.024 um above the corner
turn's bottom edge instead of below it. The switch paths' slack moves by
30 ps with such small changes, since repair builds them from long chains of
buffers. Placement with its repair takes about 5 minutes.

3 Remaining paths
-----------------

Two kinds of path stay short, both under the plan's port budgets:

- Switch: from lane_result_valid or lane_result_lane through the route
  decode, a fanout tree of 18 to 24 loads per buffer and the two banyan
  levels into the switch register, 360 to 390 ps against the 355 ps of the
  40% share less setup (-73.3 and -106.2 ps). The lane side of the same crossing uses about 100 ps
  of its 355 ps.
- Stall loop, conflict pins to stall pins: 214 ps against 150 ps
  (-64.4 ps). The OR output crosses the 117 um width to the stall pins on
  both edges, and the two port buffers take 90 ps of it.

Both need a change of budget split or of RTL (a pre-decoded route request
from the lane), which is the plan's decision; neither was changed here.
