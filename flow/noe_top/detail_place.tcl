# -----------------------------------------------------------------------------
# detail_place.tcl : top's repair after detailed placement
# -----------------------------------------------------------------------------
source $::env(NOE_ROOT)/flow/lib/place_repair.tcl
source $::env(NOE_ROOT)/flow/noe_top/place_channels.tcl
detailed_placement
check_placement -verbose
