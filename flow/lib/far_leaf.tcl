# -----------------------------------------------------------------------------
# far_leaf.tcl : leaf buffers for registers far from their clock driver
# -----------------------------------------------------------------------------
# Sourced by the repair rounds after routing (eco_repair.tcl) and by the
# top's tree stage (flow/noe_top/cts_finish.tcl). far_leaf_buffers returns
# the nets that gained or lost pins, whose wires a routed database must
# lose. The names of the new cells and nets continue past those in the
# database.
#
# The tree builder leaves a few registers 30 to 80 um from the buffer that
# drives their clock: on a net that also feeds tree buffers or clock gates,
# or in a leaf cluster that is too wide. Their clock slew reaches 120 to
# 160 ps against 60 (the lane's reset_q, the corner turn's
# lane_write_valid). The registers of one net that lie more than 30 um from
# its driver, and within 15 um of each other, get a leaf buffer of their own
# at their centre. The leaf buffer is fed from the net ahead of that net's
# driver, so that it takes the driver's place in the registers' clock path
# rather than adding a stage: fed from the leaf net itself, it clocked the
# lane's load_word registers 67 ps after the registers' mean at SS, over
# the port skew limit (run record 016). At the top, feeding from the net
# ahead rerouted the tree's trunk nets, and the second round read -33.1 ps
# on the first round's extraction (run record 018): a level that sets
# FAR_LEAF_FEED = leaf feeds the leaf buffer from the leaf net itself. The
# registers that the stall loop clocks early (EARLY_CLOCK_REGISTERS) stay
# where the tree stage put them.
proc clock_sinks {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    return $registers
}

proc far_leaf_buffers {} {
    set block [ord::get_db_block]
    set early  [expr {[info exists ::env(EARLY_CLOCK_REGISTERS)] ? $::env(EARLY_CLOCK_REGISTERS) : ""}]
    set feed_from_leaf [expr {[info exists ::env(FAR_LEAF_FEED)] && $::env(FAR_LEAF_FEED) eq "leaf"}]
    if {[info exists ::env(FAR_LEAF_FEED)] && $::env(FAR_LEAF_FEED) ni {leaf ahead}} {
        utl::error FLW 968 "FAR_LEAF_FEED is $::env(FAR_LEAF_FEED), not leaf or ahead"
    }
    set reach  [expr {15 * [$block getDbUnitsPerMicron]}]
    set far    [expr {30 * [$block getDbUnitsPerMicron]}]
    set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set rehung {}
    set leaf_count 0
    set name_count 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set feed [[[$driver getInst] findITerm A] getNet]
        if {$feed eq "NULL" || $feed_from_leaf} {
            set feed $net
        }
        set left {}
        foreach iterm [clock_sinks $net] {
            if {$early ne "" && [string match $early [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
                lappend left $iterm
            }
        }
        while {[llength $left] > 0} {
            lassign [[lindex $left 0] getAvgXY] found x0 y0
            set group {}
            set rest {}
            foreach iterm $left {
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $x0) + abs($y - $y0) <= $reach} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set left $rest
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            incr leaf_count
            incr name_count
            while {[$block findInst "far_leaf_buffer$name_count"] ne "NULL" || [$block findNet "far_leaf_net$name_count"] ne "NULL"} {
                incr name_count
            }
            set buffer [odb::dbInst_create $block $leaf_master "far_leaf_buffer$name_count"]
            set output [odb::dbNet_create $block "far_leaf_net$name_count"]
            $output setSigType CLOCK
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
                utl::info FLW 976 "[[$iterm getInst] getName] moved from [$net getName] to far_leaf_net$name_count"
            }
            dict set rehung [$net getName] $net
            dict set rehung [$feed getName] $feed
        }
    }
    global_connect
    utl::info FLW 977 "$leaf_count leaf buffers for registers far from their clock driver"
    return $rehung
}
