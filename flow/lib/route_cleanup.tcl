# -----------------------------------------------------------------------------
# route_cleanup.tcl : routing again of the nets that the last round left with markers
# -----------------------------------------------------------------------------
# Run through ORFS's run target after the repair rounds, with ROUTE_DRC_REPORT
# naming the last round's detailed-routing report (flow.mk). Reads and writes
# 5_route.odb. Every signal net named in a marker of that report loses its
# wires and is routed again, with the cells and every other wire as they
# are; detailed routing then runs to ROUTE_CLEANUP_ITERATIONS iterations.
# A report without markers leaves the database as it is, unwritten. The level's
# detailed routing stops after a few iterations (DETAILED_ROUTE_END_ITERATION),
# and at the top the first round stopped with 166 markers, shorts between
# cell pins on M2 in the strip (run record 020).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set report $::env(ROUTE_DRC_REPORT)
if {![file exists $report]} {
    utl::error FLW 952 "no detailed-routing report $report"
}
set handle [open $report]
set text [read $handle]
close $handle

set block [ord::get_db_block]
set names {}
set markers 0
foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set names [string map {\\ {}} $name] 1
            }
        }
    }
}
utl::info FLW 953 "$markers markers in [file tail $report], on [dict size $names] nets"
proc route_cleanup {names} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    set cleared 0
    dict for {name flag} $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 954 "no net $name of the report in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::info FLW 955 "$cleared nets lose their wires"
    global_route -end_incremental -allow_congestion

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt -verbose 1 \
                        -droute_end_iter $::env(ROUTE_CLEANUP_ITERATIONS)]
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    detailed_route {*}$route_args
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
if {$markers > 0} {
    route_cleanup $names
}
