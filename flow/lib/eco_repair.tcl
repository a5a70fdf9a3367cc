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
# Cells that repair leaves alone are locked while new and resized cells are
# legalized, and only the nets of cells that changed or moved lose their
# wires, so that detailed routing reroutes those alone.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design

# Rebuffering builds each net's tree from its global route, which some nets
# lack after detailed routing (RSZ-0074); sizing and hold repair still serve.
if {[catch {repair_timing_helper} message]} {
    utl::warn FLW 981 "repair with buffering stopped: $message"
    repair_timing_helper -skip_buffering
}

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
utl::info FLW 982 "[expr {[llength [$block getInsts]] - [llength $held]}] cells new, resized or moved, $touched nets to reroute"
global_route -end_incremental -allow_congestion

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
