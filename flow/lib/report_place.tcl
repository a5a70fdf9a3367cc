# -----------------------------------------------------------------------------
# report_place.tcl : timing and size figures of a stage
# -----------------------------------------------------------------------------
# Run through ORFS's run target, so that the level's libraries and corners are
# loaded. REPORT_STAGE names the database (default 3_place).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set placed [expr {[[lindex [$block getInsts] 0] isPlaced]}]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {$stage eq "5_1_grt"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} elseif {$placed} {
    estimate_parasitics -placement
}
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

proc line {channel text} {
    puts $channel $text
    puts $text
}

# =============================================================================
# Size
# =============================================================================
set counts {macros 0 taps 0 logic 0 flops 0 slvt 0}
set area   {macros 0 taps 0 logic 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set kind   [expr {[$master isBlock] ? "macros" : ([string match TAPCELL* $name] ? "taps" : "logic")}]
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {$kind eq "logic" && [regexp {^(SDF|DFF)} $name]} {
        dict incr counts flops
    }
    if {$kind eq "logic" && [string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1.0e6}]
set used [expr {[dict get $area logic] + [dict get $area taps] + [dict get $area macros]}]
line $report [format "cells %d  flops %d  slvt %.1f%%  macros %d  taps %d" [dict get $counts logic] [dict get $counts flops] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}] [dict get $counts macros] [dict get $counts taps]]
line $report [format "area logic %.0f  taps %.0f  macros %.0f  core %.0f um2  utilization %.1f%%" \
    [dict get $area logic] [dict get $area taps] [dict get $area macros] $core_area [expr {100.0 * $used / $core_area}]]

# =============================================================================
# Timing
# =============================================================================
foreach corner {slow fast} {
    line $report [format "%s  setup WNS %.1f  TNS %.1f  hold WNS %.1f  TNS %.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report

set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths

# Stall loop segments of this level
foreach port {stall lane_conflict*} {
    if {[llength [get_ports -quiet $port]]} {
        report_checks -scenes slow -path_delay max -from [get_ports $port] -fields {fanout} -digits 1 >> $paths
    }
}
foreach port {conflict lane_stall*} {
    if {[llength [get_ports -quiet $port]]} {
        report_checks -scenes slow -path_delay max -to [get_ports $port] -fields {fanout} -digits 1 >> $paths
    }
}
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
