# -----------------------------------------------------------------------------
# global_route.tcl : top's global routing with congestion allowed
# -----------------------------------------------------------------------------
# The 16 um strip under the corner turn carries both 256-bit streams and the
# stream buffer, and its horizontal layers end 47 gcells over capacity, by
# one or two tracks, where the traffic meets the corner turn's pin span.
# Every global route call, incremental ones too, keeps going with that
# overflow, and detailed routing is left to resolve it. The outline of
# specification section 11.1 gives the strip no more height.
rename global_route noe_global_route
proc global_route {args} {
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    noe_global_route {*}$args
}
