# -----------------------------------------------------------------------------
# cts_finish.tcl : top's work between the tree and its repair
# -----------------------------------------------------------------------------
# Registers far from their clock driver first get leaf buffers of their
# own (far_leaf.tcl). Before the repair that the shared script runs, the
# partitions' clock pins are set against the crossings
# (cts_partition_clocks.tcl) and the scan chains are ordered down the tree
# (cts_scan_order.tcl). Hold repair still gets a larger buffer allowance
# than the resizer's default share of the design.
#
# The partitions take their leaf buffers in the repair rounds after routing.
# At the top, the first round's leaf buffers (42 to 59) rerouted their leaf
# nets along the strip's top row, where the stream registers meet the corner
# turn's south pins, and detailed routing stayed at 2,092 and 2,271
# violations, a third of them on those clock nets (runs 019 and 020). Built
# here, they are routed with every other net. They are fed from the net
# ahead of their leaf's driver, so that they take its place in the
# registers' clock path, and built before the free-running registers' chain
# is set (cts_finish.tcl), which then counts them. Fed from the leaf net and
# built after the chain, they put a stage more on 22 of u_stream_out's port
# registers, which sign-off read up to 67.2 ps after the port registers'
# mean at SS, over the 44.4 ps bound (run record 020). The rounds after
# routing keep FAR_LEAF_FEED (clock.mk) for the few that they add.
source $::env(NOE_ROOT)/flow/lib/far_leaf.tcl
source $::env(NOE_ROOT)/flow/noe_top/cts_partition_clocks.tcl
source $::env(NOE_ROOT)/flow/noe_top/cts_scan_order.tcl

# ---- Registers held off the tree ----
# Each joins the leaf of the nearest free-running register in the strip
# (cts_prepare.tcl); the far-leaf buffers below then give it a leaf of its
# own beside it.
proc rejoin_held_registers {} {
    set block [ord::get_db_block]
    set strip {}
    foreach name $::strip_registers {
        set inst [$block findInst $name]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend strip [list $x $y [[$inst findITerm CLK] getNet]]
    }
    foreach entry $::held_registers {
        lassign $entry name
        set iterm [[$block findInst $name] findITerm CLK]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e30
        foreach register $strip {
            lassign $register strip_x strip_y strip_net
            set distance [expr {abs($strip_x - $x) + abs($strip_y - $y)}]
            if {$distance < $best_distance} {
                lassign [list $strip_net $distance] best best_distance
            }
        }
        if {$best eq "" || $best eq "NULL"} {
            utl::error FLW 947 "no free-running leaf for $name"
        }
        $iterm connect $best
        utl::info FLW 948 [format "%s joins %s, %.1f um away" $name [$best getName] \
            [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
    }
}
rejoin_held_registers

proc tree_stage_far_leaf_buffers {} {
    set kept [expr {[info exists ::env(FAR_LEAF_FEED)] ? $::env(FAR_LEAF_FEED) : ""}]
    set ::env(FAR_LEAF_FEED) ahead
    far_leaf_buffers
    if {$kept eq ""} {
        unset ::env(FAR_LEAF_FEED)
    } else {
        set ::env(FAR_LEAF_FEED) $kept
    }
}
tree_stage_far_leaf_buffers

rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
    noe_partition_clocks
    noe_scan_order
    orfs_repair_timing_helper -max_buffer_percent 80 {*}$args
}
source $::env(NOE_ROOT)/flow/lib/cts_finish.tcl
