# -----------------------------------------------------------------------------
# place_channels.tcl : cross-die drivers into the strip
# -----------------------------------------------------------------------------
# The corner turn covers the full height above the strip and blocks every
# horizontal layer of the top, so a net from one side channel to the other
# can only run through the strip. Placement and its repair estimate such nets
# straight across the corner turn, and left their drivers high up in one
# channel: routed, a sequencing net from the west channel to lanes 1 and 3
# went down, along the strip and up again (run record 012). Every driver in a
# side channel with a load in the other channel is moved into the strip under
# the corner turn, at the mouth of the far channel where all its loads are
# there, else midway, and the placement is legalized again.
#
# The lanes block the top's layers the same way: a net between the channel
# that runs between two stacked lanes (or a lane's outer margin) and the
# strip can only run through the inner channel beside the corner turn, and
# placement estimates it straight across the lane below. Routed, three scan
# nets of that kind took 220 um of lower-layer wire for 160 um estimated
# and reached 572 ps of slew against 320 (run record 018), after the
# repair rounds had put their repeaters in the channel between the lanes.
# A buffer or inverter there with a load in the strip, or in the strip with
# a load there, is moved into the inner channel at the strip, so that each
# of its nets has a route as long as its estimate. The ECO rounds after
# routing make the same moves on the cells that they add or change
# (ECO_MOVES_TCL), ahead of their legalization, on the cells that they add
# alone: a cell that was there before the round has its wires. In the first
# round of run record 019 four such scan repeaters moved up to 120 um and
# took their nets along the strip's top row (net2325 against net2020, 50
# shorts on one M4 track); with the rule on new cells alone, that round's
# detailed routing still stayed at 1,834 violations, spread over the crowded
# strip (run record 020, and the padding in config.mk). The drivers across the
# corner turn are moved after these, so that a repeater moved into an inner
# channel with a load on the other side still goes into the strip.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set corner_turn [[$block findInst u_corner_turn] getBBox]
set ::west_edge  [$corner_turn xMin]
set ::east_edge  [$corner_turn xMax]
set ::strip_top  [$corner_turn yMin]
set channel    [expr {round(12.0 * $unit)}]

# In a repair round (eco_repair.tcl keeps each cell's state before the round
# in ::before), only the round's new cells move
proc may_move {inst} {
    if {![info exists ::before]} {
        return 1
    }
    return [expr {![dict exists $::before [$inst getName]]}]
}

proc channel_side {x y} {
    if {$y < $::strip_top} {
        return strip
    }
    if {$x < $::west_edge} {
        return west
    }
    if {$x > $::east_edge} {
        return east
    }
    return over
}

# ---- Repeaters between the channel of stacked lanes and the strip ----
# The inner channels: from the west lanes' east edge to the corner turn, and
# from the corner turn to the east lanes' west edge
set west_lane_edges {}
set east_lane_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_corner_turn"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $::west_edge} {
        lappend west_lane_edges [$box xMax]
    } elseif {[$box xMin] >= $::east_edge} {
        lappend east_lane_edges [$box xMin]
    }
}
if {[llength $west_lane_edges] == 0 || [llength $east_lane_edges] == 0} {
    utl::error FLW 942 "no lanes on both sides of the corner turn"
}
set ::inner_west [tcl::mathfunc::max {*}$west_lane_edges]
set ::strip_margin [expr {round(1.0 * $unit)}]
set ::inner_east [tcl::mathfunc::min {*}$east_lane_edges]

# strip, inner (the channel beside the corner turn), outer (above the strip
# and beyond the lanes' inner edge) or over (the corner turn). A point up to
# 1 um above the strip counts as in it, and one up to 1 um inside a lane's
# inner edge as in the inner channel: the lanes' pins on those edges face
# them. Counted as outer, lane 3's status_busy pin sent its repeater to the
# inner channel at the strip, and the net from that pin to the west channel
# then crossed the corner turn on M2 (206 gcells over, run record 019).
proc lane_region {x y} {
    if {$y < $::strip_top + $::strip_margin} {
        return strip
    }
    if {$x < $::inner_west - $::strip_margin || $x > $::inner_east + $::strip_margin} {
        return outer
    }
    if {$x < $::west_edge || $x > $::east_edge} {
        return inner
    }
    return over
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set inner_moved {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![regexp {^(BUF|INV)} [$master getName]] || ![may_move $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set own [lane_region $x $y]
    if {$own ni {outer strip}} {
        continue
    }
    # Regions of the cells on its input and output nets, itself aside
    set outer_x {}
    set strip_side 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [pin_point $other] other_x other_y
            set region [lane_region $other_x $other_y]
            if {$region eq "strip"} {
                set strip_side 1
            } elseif {$region eq "outer"} {
                lappend outer_x $other_x
            }
        }
    }
    if {$own eq "outer" && $strip_side} {
        set side_x $x
    } elseif {$own eq "strip" && [llength $outer_x] > 0} {
        set side_x [lindex $outer_x 0]
        set sides [lsort -unique [lmap value $outer_x {expr {$value < $::west_edge}}]]
        if {[llength $sides] > 1} {
            continue
        }
    } else {
        continue
    }
    if {$side_x < $::west_edge} {
        set new_x [expr {($::inner_west + $::west_edge) / 2}]
    } else {
        set new_x [expr {($::east_edge + $::inner_east) / 2}]
    }
    $inst setLocation $new_x [expr {$::strip_top + round(2.0 * $unit)}]
    lappend inner_moved [$inst getName]
}
utl::info FLW 943 "[llength $inner_moved] repeaters between the lanes' outer channels and the strip moved into the inner channels: [join [lrange $inner_moved 0 9] {, }]"

# ---- Drivers across the corner turn, after the moves above ----
set moved {}
set split {}
if {![info exists ::channel_split_count]} {
    set ::channel_split_count 0
}
set ::channel_split_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
        continue
    }
    set driver ""
    set sides {}
    set loads {}
    set load_pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_side [channel_side $x $y]
        } else {
            dict set sides [channel_side $x $y] 1
            lappend loads [$iterm getInst] [channel_side $x $y]
            lappend load_pins $iterm [channel_side $x $y]
        }
    }
    if {$driver eq "" || $driver_side ni {west east}} {
        continue
    }
    set far [expr {$driver_side eq "west" ? "east" : "west"}]
    if {![dict exists $sides $far]} {
        continue
    }
    # A partition's pin drives the net: its movable loads in the far channel
    # go into the strip, midway. Lane 3's status_busy reached a gate in the
    # west channel directly, and global routing took it across the corner
    # turn on M2 (206 gcells over, run record 019).
    if {[[$driver getMaster] isBlock] || [$driver isFixed]} {
        foreach {load side} $loads {
            if {$side ne $far || [[$load getMaster] isBlock] || [$load isFixed] || ![may_move $load]} {
                continue
            }
            $load setLocation [expr {($::west_edge + $::east_edge) / 2}] \
                [expr {$::strip_top - round(2.0 * $unit) - [[$load getMaster] getHeight]}]
            lappend moved [$load getName]
        }
        continue
    }
    if {![may_move $driver]} {
        continue
    }
    if {[dict exists $sides $driver_side] || [dict exists $sides strip]} {
        set x [expr {($::west_edge + $::east_edge) / 2}]
        # The loads in each side channel take a buffer of their own at the
        # strip, below that channel's mouth, so that each channel's branch
        # starts there. As one net from the driver midway, u_sequencer's
        # pass_start to the four lanes' pins took 434 um of M3 and 200 um
        # of M2, over the die's north margin from one inner channel to the
        # other, and arrived 528 ps after its driver with 1,585 ps of slew:
        # slew repair sees no limit at a partition's pin (run record 020).
        foreach side {west east} {
            set pins {}
            foreach {pin pin_side} $load_pins {
                if {$pin_side eq $side} {
                    lappend pins $pin
                }
            }
            if {![llength $pins]} {
                continue
            }
            incr ::channel_split_count
            set buffer [odb::dbInst_create $block $::channel_split_master "channel_split$::channel_split_count"]
            set branch [odb::dbNet_create $block "channel_split_net$::channel_split_count"]
            foreach pin $pins {
                $pin disconnect
                $pin connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            set mouth [expr {$side eq "west" ? ($::inner_west + $::west_edge) / 2 : ($::east_edge + $::inner_east) / 2}]
            $buffer setLocation $mouth [expr {$::strip_top - round(2.0 * $unit) - [$::channel_split_master getHeight]}]
            $buffer setPlacementStatus PLACED
            lappend split [$buffer getName]
        }
    } elseif {$far eq "east"} {
        set x [expr {$::east_edge - $channel}]
    } else {
        set x [expr {$::west_edge + $channel}]
    }
    set y [expr {$::strip_top - round(2.0 * $unit) - [[$driver getMaster] getHeight]}]
    $driver setLocation $x $y
    lappend moved [$driver getName]
}
utl::info FLW 940 "[llength $moved] drivers of nets across the corner turn, or loads of a partition's pin there, moved into the strip: [join [lrange $moved 0 9] {, }]"
utl::info FLW 944 "[llength $split] buffers for the side channels' loads of those nets at the strip: [join [lrange $split 0 9] {, }]"
