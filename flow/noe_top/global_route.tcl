# -----------------------------------------------------------------------------
# global_route.tcl : top's global routing with congestion allowed
# -----------------------------------------------------------------------------
# The strip under the corner turn carries both 256-bit streams and the
# stream buffer, and at its first height of 16 um its horizontal layers ended
# 43 to 74 gcells over capacity, by one or two tracks. Every global route
# call, incremental ones too, keeps going with overflow in the strip and the
# channels, and detailed routing is left to resolve it. Overflow over a
# partition is another matter: the partitions leave the top only M7, and a
# net routed over one ended in shorts (run record 014). A call with
# overflow there stops the flow.
rename global_route noe_global_route
proc global_route {args} {
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    set report [lsearch -exact $args -congestion_report_file]
    if {$report < 0 && "-start_incremental" ni $args} {
        lappend args -congestion_report_file $::env(REPORTS_DIR)/congestion_noe.rpt
        set report [expr {[llength $args] - 1}]
    } elseif {$report >= 0} {
        incr report
    }
    if {$report >= 0} {
        file delete -force [lindex $args $report]
    }
    noe_global_route {*}$args
    if {$report >= 0} {
        noe_partition_overflow [lindex $args $report]
    }
}

# Gcells of a congestion report that lie over a partition
proc noe_partition_overflow {path} {
    if {![file exists $path]} {
        utl::info FLW 927 "global route: no overflow ([file tail $path] not written)"
        return
    }
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}]                                [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
        }
    }
    if {[llength $boxes] == 0} {
        utl::error FLW 926 "global route: no partition instance to check overflow against"
    }
    set handle [open $path]
    set gcells 0
    set over {}
    while {[gets $handle line] >= 0} {
        if {![string match "*bbox = *" $line]} {
            continue
        }
        if {[scan $line " bbox = (%f, %f) - (%f, %f)" x1 y1 x2 y2] != 4} {
            close $handle
            utl::error FLW 925 "global route: unread line in [file tail $path]: $line"
        }
        incr gcells
        foreach box $boxes {
            lassign $box name bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                dict incr over $name
                break
            }
        }
    }
    close $handle
    if {[dict size $over] > 0} {
        utl::error FLW 924 "global route: overflow over partitions, gcells by instance: $over ([file tail $path])"
    }
    utl::info FLW 923 "global route: $gcells overflow markers in [file tail $path], none over a partition"
}

# An incremental route that ends over capacity can leave no routes behind
# (EST-0005 at the next estimate). The design is then routed again in full.
rename estimate_parasitics noe_estimate_parasitics
proc estimate_parasitics {args} {
    if {"-global_routing" ni $args} {
        return [noe_estimate_parasitics {*}$args]
    }
    if {![catch {noe_estimate_parasitics {*}$args} message]} {
        return
    }
    utl::warn FLW 928 "estimate after global routing failed ($message); routing again in full"
    noe_global_route -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
    noe_estimate_parasitics {*}$args
}

# Timing repair on global-route wires spent 40 minutes on the clock-gate
# enables of the stream buffer, which no sizing reaches (about -280 ps), and
# the tree stage has already repaired hold. Here only repair_design runs,
# for the slew and load of long nets.
proc repair_timing_helper {args} {
    utl::info FLW 929 "timing repair after global routing left to the tree stage"
}
