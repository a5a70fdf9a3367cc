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
    if {[info exists ::env(VIEWS_LEF_BLOAT)] && $::env(VIEWS_LEF_BLOAT) == 0} {
        write_abstract_lef $views/$::env(DESIGN_NAME).lef
    } else {
        write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    }
}
