Top placement with the partitions as blocks
===========================================

1 Result
--------

The top was synthesized with the lanes and the corner turn as black boxes and
placed with them as hard blocks, from views of their placed databases
(flow-LEVEL-abstract: LEF, and Liberty written one corner a session from the
constraints without port drivers). The views rest on ideal clocks and on the
bank's typical-only model, so every figure here is an estimate. The table
below gives the result at SS (setup) and FF (hold).

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         496.2 x 259.4 um (1.91 : 1)
Partitions                  u_lane0 MY, u_lane1 R0, u_lane2 R180,
                            u_lane3 MX, u_corner_turn R0 in the centre
Channels                    12.000 um across, 11.976 um along
Own cells (without taps)    13,170, of them 4,782 flops
Own logic area              2,558 um2
Setup WNS / TNS             +3.7 ps / 0
Hold WNS at FF              -0.6 ps (TNS -5.4 ps)
Scan chains                 7 x 671 on clk_core, 1 x 83 on clk_ring
Runtime                     synthesis 1 min, floorplan 1.5, placement 5.5
==========================  ==========================================

The worst path runs from the core reset synchronizer to m_axis_tvalid,
inside the 400 ps output budget. A third of the M7 tracks is blocked across
the die (1.024 um in every 3.072 um), and the M7 supply straps stand in the
free part of each period.

2 Causes and fixes on the way
-----------------------------

- The first top run missed by 4.75 ns from test_mode to ring_in_ready: with
  the flow's free test_mode on a clk_core input delay, the reset bypass made
  a path into a clk_ring output under the one-period crossing bound. The test
  pins now have no input delay in the flow and are bounded like the resets;
  paths from the reset pins and test_mode to outputs exist only in shift mode
  and are left to its constraints.
- Exceptions written against registers went stale when the scan swap made
  the flops anew (write_sdc left "-from" empty, and the next stage stopped
  with STA-0562). Every exception of the top now names ports and clocks only.
- Scan pass-throughs from the partitions' scan pins to the west edge missed
  their 40% budget by up to 109 ps. Scan data moves only in shift mode, so
  the functional constraints do not check their setup; hold stays.
- The ring domain's chain is the last of the top's own (scan_in[47]), since
  the stitch gives scan ports to domains in name order.

3 Checks
--------

The project check passes on this database (partitions' orientations,
channels, pin sides, eight chains with the clk_ring chain apart, no chain
ending on a synchronizer's first stage, signal layers up to M7, supply pins
on M9). ``signoff run signoff/noe_top.toml --early`` gives SIGNOFF PARTIAL
with lock, placement, exceptions, sdc and constrained passing
(18 exceptions, longest bound 0.8888 ns).
