# -----------------------------------------------------------------------------
# cts_finish.tcl : top's work between the tree and its repair
# -----------------------------------------------------------------------------
# Before the repair that the shared script runs, registers far from their
# clock driver get leaf buffers of their own (far_leaf.tcl), the partitions'
# clock pins are set against the crossings (cts_partition_clocks.tcl) and
# the scan chains are ordered down the tree (cts_scan_order.tcl). Hold
# repair still gets a larger buffer allowance than the resizer's default
# share of the design.
#
# The partitions take their leaf buffers in the repair rounds after routing.
# At the top, the first round's leaf buffers (42 to 59) rerouted their leaf
# nets along the strip's top row, where the stream registers meet the corner
# turn's south pins, and detailed routing stayed at 2,092 and 2,271
# violations, a third of them on those clock nets (runs 019 and 020). Built
# here, they are routed with every other net.
source $::env(NOE_ROOT)/flow/lib/far_leaf.tcl
source $::env(NOE_ROOT)/flow/noe_top/cts_partition_clocks.tcl
source $::env(NOE_ROOT)/flow/noe_top/cts_scan_order.tcl

rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
    far_leaf_buffers
    noe_partition_clocks
    noe_scan_order
    orfs_repair_timing_helper -max_buffer_percent 80 {*}$args
}
source $::env(NOE_ROOT)/flow/lib/cts_finish.tcl
