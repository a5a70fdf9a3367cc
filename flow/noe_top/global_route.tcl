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
    noe_global_route -allow_congestion -congestion_iterations 30
    noe_estimate_parasitics {*}$args
}
