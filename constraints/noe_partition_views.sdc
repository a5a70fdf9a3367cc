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
# from the lanes' results to those registers where the top's timer read
# +20.3 ps (run record 021). The hold uncertainty at each partition's clock
# pin is the clocks' 10 ps plus those 12 ps, so that the top's hold repair
# and its sign-off read the crossings' hold as the flat layout has it. A
# pin's uncertainty takes the place of its clock's. The views' setup checks
# miss the same derates; the flat check times setup on the partitions' own
# cells. The flat check (NOE_FLAT) has no partition clock pins of a view and
# leaves this out.
if {![info exists ::env(NOE_FLAT)]} {
    set_clock_uncertainty -hold 22 [get_pins {u_lane0/clk_core u_lane1/clk_core u_lane2/clk_core u_lane3/clk_core u_corner_turn/clk_core}]
}
