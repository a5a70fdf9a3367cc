First full pass to GDS
======================

1 Runs
------

The lane and the corner turn were routed and streamed to GDS, and each had a
whole ``signoff run`` with ``--record`` (runs/signoff.csv). The top was built
through its clock tree on the partitions' routed views and stopped in global
routing. The figures below come from the flow's logs, ``make
flow-LEVEL-report``, the sign-off reports and the project's own checks, all
on the RTL of commit 321a1fb and the flow of commit 29c14fb or earlier as
noted.

=================================  ====================  ====================  ====================
Figure                             noe_lane              noe_corner_turn       noe_top
=================================  ====================  ====================  ====================
Placement setup WNS (ps)           -5.0                  -1.7                  +11.5
After the tree, setup / hold (ps)  -19.4 / +11.9         -2.3 / +10.6          -210.0 / -181.7 (FF)
Routed, extracted setup (ps)       -13.4                 -126.8                not routed
Sign-off setup at SS (ps)          -16.4 (18 endpoints)  -127.5 (92)           not run
Sign-off hold at FF (ps)           met                   -14.7 (23)            not run
Router violations                  0                     0                     not routed
Cells, utilization                 51,255, 58.6%         19,632, 49.8%         26,273 after the tree
SLVT share                         13.2%                 5.9%                  1.1%
Static IR drop (sign-off)          pass                  0.78% (limit 0.5%)    not run
Power at TT (sign-off)             not read              74.2 mW               not run
=================================  ====================  ====================  ====================

2 What failed, by class
-----------------------

- Timing after routing. Global-route parasitics read the corner turn's result
  crossing 85 to 180 ps better than the extracted wires (-42.7 ps after the
  global-route repair, -126.8 ps extracted). A repair on the extracted wires
  (flow/lib/eco_repair.tcl) took the corner turn from -226.9 to -47.4 ps in
  its own estimate, but its detailed routing reported 358,213 violations in
  the first iteration even with unchanged cells locked, so it is kept out of
  the chain (``make flow-LEVEL-eco``).
- Clock trees. The corner turn's tree carries 14 balancing buffers ahead of
  its register branch and clocks its north banks through up to five repeaters
  (port skew 84.1 ps against 44.4 ps, clock slew 157.7 ps against 60 ps). The
  lane misses by 3 ps of port skew at 3 registers and has 5 clock pins at
  114.6 ps of slew.
- The top. Its tree balanced the partitions' view latencies (313 ps lane,
  503 ps corner turn) and the stream buffer's gated branches against its own
  registers at 600 to 840 ps, and hold repair on the scan inputs then needed
  12,414 buffers (``RSZ-0060`` at the default allowance, -181.7 ps at FF left).
  Global routing converged once (252,117 um, 28,167 nets) and then stopped
  in its incremental pass after the repair step's legalization, with
  ``GRT-0232 Routing congestion too high``.
- Gate-level simulation. From random starts the RTL assertions of the other
  levels fired before reset had acted; the bench now holds assertions off
  until its first reset (commit 29c14fb), after which 21 of 22 gatesim items
  pass at each partition. The routed netlists of both partitions still fail
  reset_both from every start (the lane's trips the banyan collision
  assertion, the corner turn's the stream-out credit assertion), while the
  synthesized netlists pass. Not diagnosed.
- The first lane sign-off found 224 open supply pins on the 112 dont_touch
  cells, which global_connect skips; flow/lib/final_connect.tcl connects them
  before the final database, and grid and ir then pass.

3 Own checks
------------

- Scan shift (``make checks-scan-LEVEL``): every chain of the placed lane and
  corner turn, and of the routed lane, passes. Chains 3 and 4 of the routed
  corner turn shift 228 and 225 of 230 flops, and chains 45 and 46 of the top
  after its tree 672 of 673 and 668 of 671, in the zero-delay simulation,
  where registers behind deeper clock branches take their neighbour's new
  value in the same step. The planted fault is caught at every level.
- Floorplan, scan, layer, SLVT and M7 targets on the routed partitions and the
  top after its tree: all pass but the lane's utilization and the top's 1.912:1
  outline, both listed in signoff/pending. No M7 shape of the top lies on a
  reserved track, and the planted strap fails the check.
- Flat timing with the routed partitions (their SPEF) and the top after its
  tree (placement-estimated SPEF): func at SS -151.3 ps setup, hold -180.3 ps
  at FF. The stall loop's worst derated path, lane 0 to lane 2, has +194.2 ps
  of slack. The check itself fails, because 1,062 unannotated drivers of the
  top's estimated parasitics come back named NULL, which it does not accept.

The whole sign-off runs, repeated with signoff/pending in place, end in
``SIGNOFF OPEN noe_lane (not signed off): 25 passed; open: gatesim, slack,
clocks`` and ``SIGNOFF OPEN noe_corner_turn (not signed off): 23 passed;
open: gatesim, ir, slack, clocks, electrical``; the record check holds both
to runs/signoff.csv. Excerpts are in runs/reports/.

4 Not done
----------

The top is not routed, so it has no GDS and no sign-off run; flat timing on
routed data, revision B and the ECO rehearsal are not run. The lane's tree was
built with the cts_finish.tcl of commit 5a1f350 (one clock buffer per bank);
the committed script adds a repeater every 40 um, so the lane's clock-tree
stamp differs and ``make`` rebuilds the lane from its tree.
