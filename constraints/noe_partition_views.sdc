# -----------------------------------------------------------------------------
# noe_partition_views.sdc : hold at the partitions' inputs, top level
# -----------------------------------------------------------------------------
# Read by the top's SDC after noe_common.sdc. Units are ps.
#
# The partitions' timing views (flow/lib/write_abstract.tcl) hold the setup
# and hold checks of their inputs at nominal delay: write_timing_model leaves
# out the derates of noe_common.sdc on the partition's own capture clock and
# on its data path from the pin. At the corner turn's unload registers the
# view's hold check reads 80.7 ps where the corner turn's own timer, derated,
# reads 92.6 ps at FF, and the flat check read -1.66 ps on three crossings
# from the lanes' results to those registers where the top's sign-off read
# hold +9.2 ps at worst (run record 020); those were the only holds that
# the flat check failed, and every crossing into a lane held by 87 ps or
# more there. The
# hold uncertainty at the corner turn's clock pin is the clocks' 10 ps plus
# those 12 ps, so that the top's hold repair and its sign-off read the
# crossings into the corner turn as the flat layout has them. A pin's
# uncertainty takes the place of its clock's for setup as well: set for hold
# alone, it left the setup checks at every partition input without the
# clocks' 25 ps in run record 021 (lane 0's pass_start at +87.4 ps, +62.4 ps
# with them), so the pin takes both.
#
# The lanes' pins keep the clocks' 10 ps. With 22 ps there as well (run
# record 021) the top's hold repair put two buffers on u_sequencer's
# pass_start before it crosses to lane 0, and flat setup read -7.99 ps on
# that path; and five on lane 0's conflict, which reached the corner turn's
# pin 104 ps after its mean against the 100 ps budget (55 ps in run record
# 020). The views' setup checks miss the same derates; the flat check times
# setup on the partitions' own cells. The flat check (NOE_FLAT) has no
# partition clock pins of a view and leaves this out.
if {![info exists ::env(NOE_FLAT)]} {
    set_clock_uncertainty -setup 25 [get_pins u_corner_turn/clk_core]
    set_clock_uncertainty -hold  22 [get_pins u_corner_turn/clk_core]
}
