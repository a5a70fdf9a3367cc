# -----------------------------------------------------------------------------
# place_repair.tcl : setup repair on the legal placement
# -----------------------------------------------------------------------------
# Sourced after detailed placement. Setup is repaired against placement wires
# here, so that the port budgets and the stall loop are judged on a repaired
# placement; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 951 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
