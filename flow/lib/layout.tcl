# -----------------------------------------------------------------------------
# layout.tcl : floorplan helpers shared by every level
# -----------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Port names of a scalar or of every bit of a bus, in bit order
proc port_names {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] && $bus eq $base} {
            lappend bits [list $index $name]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Every signal port of the block
proc all_port_names {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Instances of a master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set insts {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend insts [lindex $entry 1]
    }
    return $insts
}

# Spread pins evenly over a stretch of one die edge, in the order given, each
# on the nearest track. West and east pins go on M4, south and north pins on M5
# (both 0.048 um tracks from 0.012 um).
proc place_edge_pins {side names from to} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set die    [[ord::get_db_block] getDieArea]
    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set step   [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set length 0.240

    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [format %.3f [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]]
        switch $side {
            west  { set layer M4; set location [list [expr {$length / 2}] $along] }
            east  { set layer M4; set location [list [expr {$width - $length / 2}] $along] }
            south { set layer M5; set location [list $along [expr {$length / 2}]] }
            north { set layer M5; set location [list $along [expr {$height - $length / 2}]] }
            default { error "place_edge_pins: unknown side $side" }
        }
        set size [expr {$side in {west east} ? [list $length 0.024] : [list 0.024 $length]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Place and fix a macro with its lower left corner at x, y (microns)
proc place_macro_at {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}
