# -----------------------------------------------------------------------------
# round_timing.tcl : slack of the changed rounding cones
# -----------------------------------------------------------------------------
# Run through ORFS's run target in the revision B build folder, with
# ECO_TIMING_INPUT naming the stem of a database, its SDC and its SPEF in
# the results folder (5_eco_start for revision A, 6_final for revision B).
# Prints the worst setup and hold slack through each changed output net at
# each corner, and the design's worst slack beside it.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ECO_TIMING_INPUT)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]
set corners {slow fast}
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}
source $::env(RESULTS_DIR)/round_patch_edits.tcl

proc slack_ps {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    # The kit's libraries give times in ps
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc worst {delay corner args} {
    return [slack_ps [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]]
}

# =============================================================================
# Changed cones
# =============================================================================
set out [open $::env(REPORTS_DIR)/round_timing_$stem.txt w]
puts $out [format "%-12s %-14s %-8s %10s %10s" instance net corner setup_ps hold_ps]
foreach entry $eco_instances {
    lassign $entry instance bits
    foreach bit_entry $bits {
        lassign $bit_entry bit parent_net
        if {$bit ni $eco_changed} {
            continue
        }
        set nets [get_nets [string map {[ \\[ ] \\]} $parent_net]]
        if {[llength $nets] != 1} {
            utl::warn FLW 949 "$instance $bit: net $parent_net not found for timing"
            continue
        }
        foreach corner $corners {
            puts $out [format "%-12s %-14s %-8s %10s %10s" $instance $parent_net $corner \
                [worst max $corner -through $nets] [worst min $corner -through $nets]]
        }
    }
}

# =============================================================================
# Whole lane
# =============================================================================
foreach corner $corners {
    puts $out [format "%-12s %-14s %-8s %10s %10s" lane all $corner [worst max $corner] [worst min $corner]]
}
close $out
utl::info FLW 950 "slack written to $::env(REPORTS_DIR)/round_timing_$stem.txt"
