# -----------------------------------------------------------------------------
# cts_finish.tcl : top's repair after the tree, with a larger buffer allowance
# -----------------------------------------------------------------------------
# The top's scan chains cross the stream buffer's gated branches, and hold
# repair on their scan inputs needs more buffers than the resizer's default
# share of the design (RSZ-0060 at 3,670 buffers).
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
    orfs_repair_timing_helper -max_buffer_percent 80 {*}$args
}
source $::env(NOE_ROOT)/flow/lib/cts_finish.tcl
