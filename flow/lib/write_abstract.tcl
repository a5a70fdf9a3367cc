# -----------------------------------------------------------------------------
# write_abstract.tcl : LEF and timing view of a partition
# -----------------------------------------------------------------------------
# Run through ORFS's run target with one corner in CORNERS: with several
# loaded, every view gets the slow corner's clock-to-output. ABSTRACT_SOURCE
# names the database, 3_place or the routed 6_final. VIEWS_FOLDER, when set,
# takes the views in place of results/views_STAGE, and VIEWS_LEF_BLOAT = 0
# writes the LEF with each shape's own obstruction instead of whole layers
# (the hand-off views: the top's reserved M7 tracks stay open in its LEF).
source $::env(SCRIPTS_DIR)/load.tcl
set stem   $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from the constraints without port drivers.
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set lines  [split [read $source] "\n"]
close $source
set filtered [open $::env(RESULTS_DIR)/${stem}_abstract.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $filtered $line
    }
}
close $filtered

load_design $stem.odb ${stem}_abstract.sdc
set_propagated_clock [all_clocks]
if {$stem eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set views [expr {[info exists ::env(VIEWS_FOLDER)] ? $::env(VIEWS_FOLDER) : "$::env(RESULTS_DIR)/views_$stem"}]
file mkdir $views
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    # The mean clock arrival at the register clock pins, without the
    # derates, as the flat check measures it (checks/flat_timing): the top's
    # tree places the stall loop's pins against it (cts_partition_clocks.tcl)
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $side $kind 1.0
        }
    }
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] >= 0} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        utl::error FLW 979 "no register clock pin of clk_core"
    }
    set handle [open $views/$::env(DESIGN_NAME)_clock.txt w]
    puts $handle "# written by flow/lib/write_abstract.tcl from $stem at the slow corner, without derates"
    puts $handle [format "registers %d" [llength $arrivals]]
    puts $handle [format "mean_clock_arrival_slow_ps %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    close $handle
    if {[info exists ::env(VIEWS_LEF_BLOAT)] && $::env(VIEWS_LEF_BLOAT) == 0} {
        write_abstract_lef $views/$::env(DESIGN_NAME).lef
    } else {
        write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    }
}
