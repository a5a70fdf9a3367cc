# -----------------------------------------------------------------------------
# eco_repair.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------
# Run through ORFS's run target after detailed routing. Global-route
# estimates read 40 to 180 ps better than the extracted layout on the
# partitions' long crossings, so the last repair works from the extracted
# wires and routes only what it touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ---- Extracted parasitics ----
# The timer reads extracted wires only through a SPEF
proc read_extracted {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

read_extracted 5_route_eco_before
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ---- Repair ----
remove_fillers
global_route -start_incremental
repair_design
repair_timing_helper
detailed_placement
global_route -end_incremental

# ---- Routing of the touched nets ----
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---- Result ----
read_extracted 5_route_eco_after
report_worst_slack -max
report_worst_slack -min
report_tns -max
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
