# -----------------------------------------------------------------------------
# post_global_place.tcl : scan chains and port buffers after global placement
# -----------------------------------------------------------------------------
source $::env(NOE_ROOT)/flow/lib/scan_stitch.tcl
source $::env(NOE_ROOT)/flow/lib/port_buffers.tcl
