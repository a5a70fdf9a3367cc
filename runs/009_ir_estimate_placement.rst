First IR estimate of the placed partitions
==========================================

1 Method
--------

checks/ir_estimate/run.py runs OpenROAD's static analysis (analyze_power_grid)
on each placed partition at the typical corner: 0.1 transitions per cycle on
every net but the clocks, clocks from the functional SDC at 888.8 ps, and
exactly 5 mW per bank (the bank view's own power groups removed), fed at the
partitions' M6 supply pins with the platform's layer resistances. The limit
is the partition share of 0.5% (specification, section 12). The figures are
estimates on the typical-only bank view, without a clock tree or a workload.

2 Result
--------

The figures of ``make checks-ir`` on the placements of commit 110a93d are
listed below.

==================  =======================  ==============  ==============  =====
Level               Power (mW)               VDD drop        VSS drop        SLVT
==================  =======================  ==============  ==============  =====
noe_lane            30.0 (cells 10.0, banks  1.67 mV, 0.24%  1.49 mV, 0.21%  4.5%
                    20.0)
noe_corner_turn     46.1 (cells 6.1, banks   2.77 mV, 0.40%  3.37 mV, 0.48%  0.5%
                    40.0)
==================  =======================  ==============  ==============  =====

The worst corner-turn drop lies beside the load registers at (85.9, 16.2) um.
On an earlier placement it was 0.57% next to a VSS M5 strap near x = 55.4 um
with 237 M2 to M5 via stacks where the other full-height straps have 443;
that strap has not been examined. The check fails, as it must, with 50 mW per
bank (1.46% on VDD). Sign-off's own ir check on the routed partitions, at the
workload's power, is the binding figure.
