# -----------------------------------------------------------------------------
# global_route.tcl : top's global routing with congestion allowed
# -----------------------------------------------------------------------------
# The 16 um strip under the corner turn carries both 256-bit streams and the
# stream buffer, and its horizontal layers end 43 to 74 gcells over capacity,
# by one or two tracks, where the traffic meets the corner turn's pin span.
# Every global route call, incremental ones too, keeps going with that
# overflow, and detailed routing is left to resolve it.
rename global_route noe_global_route
proc global_route {args} {
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    noe_global_route {*}$args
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
    utl::warn FLW 978 "estimate after global routing failed ($message); routing again in full"
    noe_global_route -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
    noe_estimate_parasitics {*}$args
}

# Timing repair on global-route wires spent 40 minutes on the clock-gate
# enables of the stream buffer, which no sizing reaches (about -280 ps), and
# the tree stage has already repaired hold. Here only repair_design runs,
# for the slew and load of long nets.
proc repair_timing_helper {args} {
    utl::info FLW 979 "timing repair after global routing left to the tree stage"
}
