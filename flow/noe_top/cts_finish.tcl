# -----------------------------------------------------------------------------
# cts_finish.tcl : top's work between the tree and its repair
# -----------------------------------------------------------------------------
# Before the repair that the shared script runs, the partitions' clock pins
# are set against the crossings (cts_partition_clocks.tcl) and the scan
# chains are ordered down the tree (cts_scan_order.tcl). Hold repair still
# gets a larger buffer allowance than the resizer's default share of the
# design.
source $::env(NOE_ROOT)/flow/noe_top/cts_partition_clocks.tcl
source $::env(NOE_ROOT)/flow/noe_top/cts_scan_order.tcl

rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
    noe_partition_clocks
    noe_scan_order
    orfs_repair_timing_helper -max_buffer_percent 80 {*}$args
}
source $::env(NOE_ROOT)/flow/lib/cts_finish.tcl
