Lane synthesis recipe
=====================

1 Cause
-------

The first lane placement (stock speed script, adder map empty, -noabc) missed
888.8 ps by 137 ps at SS, with 503 failing endpoints. Nearly all were in the
butterflies: the partial products (stage 2), the product sums (stage 3) and
the rounding into the result register. The worst path read as a ripple chain::

    u_stage1.g_slice[1].slice_q[34]  ->  u_stage2.g_slice[4].slice_q[152]
    ... MAJx2 MAJx2 MAJx2 MAJx2 OAI21x1 ... MAJx2 MAJx2 XNOR2x2
    slack (VIOLATED)  -137.0

Yosys mapped each 17 x 8 product as an array of full adders, and the speed
script kept the carries in series.

2 Fix
-----

Synthesis variants were timed on the synthesized netlist (no wires, SS) to
find the structure that removes the chains. The table below lists them.

===============================  =======  ==========  ===========  =========
Variant                          Cells    Area (um2)  WNS (ps)     TNS (ns)
===============================  =======  ==========  ===========  =========
-noabc, speed script             26,988   3,356       -469.5       -75.8
-noabc -booth                    26,767   3,298       -364.7       -32.8
-noabc -booth -arith_tree        27,116   3,350       -371.6       -26.4
-noabc -booth, ABC_AREA          37,689   4,298       -184.8       -5.7
===============================  =======  ==========  ===========  =========

Booth multipliers remove the product arrays; the tree pass adds nothing on
top. ABC's delay-driven script (selected by ABC_AREA) halves the remaining
slack for 30% more area. The lane and the corner turn use -noabc -booth with
ABC_AREA = 1.

3 Remaining paths at synthesis
------------------------------

Two input paths do logic before their first register: pass_index through the
pass decode into ``setup`` (-164 ps at synthesis) and write_valid into the
load word counter (-125 ps at the first placement). Both use 533 ps of the
period outside the lane under the 40% budget. lane_index is a strap tied at
the top, so it is constrained as settled at the clock edge.
