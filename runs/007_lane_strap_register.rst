Lane strap registered
=====================

1 Cause
-------

Once lane_index took the ordinary input budget of 533 ps outside the lane (so
that the early sign-off run holds every input to the partition budget), the
lane's placement fell from -19.6 to -87.8 ps. The 62 failing endpoints were
twiddle and address registers reached from lane_index through the pass decode.

2 Fix
-----

The lane registers lane_index like its other inputs (commit 321a1fb), so those
paths start at a register. The top-level bench, the lane bench, coverage and
mutants pass again. The lane was synthesized and placed again from the same
flow settings; the figures of ``make flow-noe_lane-report`` are listed below.

==========================  ================  ======================
Figure                      Before            After
==========================  ================  ======================
Setup WNS / TNS at SS (ps)  -87.8 / -4,417    -26.3 / -140
Hold WNS at FF (ps)         -2.3              -2.3 (before the tree)
Cells                       46,525            46,942
Utilization                 56.5%             56.5%
SLVT share                  3.9%              3.9%
==========================  ================  ======================

The worst path is again the flag register to the conflict pin (80 ps
segment), at -26.3 ps; the early clock of the flag registers comes with the
clock tree, which this run does not build. The next is a stage-1 to stage-2
butterfly path at -3.8 ps.
