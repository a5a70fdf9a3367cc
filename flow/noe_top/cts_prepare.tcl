# -----------------------------------------------------------------------------
# cts_prepare.tcl : top's clock sinks held off the tree
# -----------------------------------------------------------------------------
source $::env(NOE_ROOT)/flow/lib/cts_prepare.tcl

# ---- Free-running registers away from the strip ----
# The tree builder roots the free-running registers' H-tree at the centre of
# their bounding box and moves it to the nearest free site. The sequencer's
# growth and busy registers sit by the lanes' status pins, about 110 um
# above the strip, which puts that centre inside lane 2, about as far from
# the strip as from the channel beside the corner turn. In run record 022's
# second placement the root went to the channel, its leaves in the strip
# took 260 ps of slew and the stage ended with -23.7 ps of hold. Those
# registers leave the net here and join the nearest free-running leaf once
# the tree is built (flow/noe_top/cts_finish.tcl), where they get a leaf
# buffer of their own (far_leaf.tcl).
set block     [ord::get_db_block]
set units     [$block getDbUnitsPerMicron]
set strip_top 1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
}
set reach [expr {$strip_top + $::env(STRIP_REGISTER_REACH) * $units}]

set ::strip_registers {}
set ::held_registers  {}
foreach clock_port {clk_core} {
    set net [[$block findBTerm $clock_port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y <= $reach} {
            lappend ::strip_registers [$inst getName]
            continue
        }
        lappend ::held_registers [list [$inst getName] [$net getName]]
        $iterm disconnect
        utl::info FLW 945 [format "%s at (%.1f, %.1f) held off the tree" [$inst getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
}
utl::info FLW 946 "[llength $::held_registers] free-running registers held off the tree, [llength $::strip_registers] left on it"
