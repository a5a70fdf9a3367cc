# -----------------------------------------------------------------------------
# cts_partition_clocks.tcl : partition clock pins set against the crossings
# -----------------------------------------------------------------------------
# The tree builder balances each partition's clock pin by the latest sink of
# its view (max_clock_tree_path), while the crossings start and end at the
# partitions' port registers, which are clocked earlier. Left so, the stream
# buffer captures the corner turn's unload data 174 ps too early for hold.
#
# Here each partition's pin gets a delay chain of clock buffers. The shifts
# are chosen from the worst slack of every class of crossing (top registers
# to a partition, a partition to the top, partition to partition through the
# top) at the slow corner for setup and at both corners for hold: they
# maximize the least of the hold slacks and the setup slacks less a reserve
# for routing. Delay chains can only make a pin later, so no shift is
# negative. Called once the tree is built and the constraints are read.

proc noe_crossing_groups {block} {
    set flops [get_cells -filter "ref_name =~ SDF*"]
    set groups [dict create TOP [list \
        [get_pins -of_objects $flops -filter "name == CLK"] \
        [get_pins -of_objects $flops -filter "name == D || name == SI || name == SE"]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set name [$inst getName]
            dict set groups $name [list [get_cells $name] \
                [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
        }
    }
    return $groups
}

# Worst slack of the paths between two groups, or an empty string
proc noe_class_slack {from to delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $to \
                          -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    return [expr {double([get_property $path slack])}]
}

# Slacks of every ordered pair of groups: {from to setup_slow hold_slow hold_fast}
proc noe_crossing_slacks {groups} {
    set rows {}
    dict for {a pins_a} $groups {
        dict for {b pins_b} $groups {
            if {$a eq $b} {
                continue
            }
            set from [lindex $pins_a 0]
            set to   [lindex $pins_b 1]
            set row  [list $a $b [noe_class_slack $from $to max slow] \
                          [noe_class_slack $from $to min slow] [noe_class_slack $from $to min fast]]
            if {[lindex $row 2] eq "" && [lindex $row 3] eq ""} {
                continue
            }
            lappend rows $row
            utl::info FLW 971 [format "crossing %-14s to %-14s setup %s, hold %s (slow) %s (fast)" \
                $a $b {*}[lmap v [lrange $row 2 4] {expr {$v eq "" ? "none" : [format %.1f $v]}}]]
        }
    }
    return $rows
}

# Least margin over all classes for a set of shifts (ps, later is positive)
proc noe_shift_score {rows shifts reserve ratio} {
    set least 1e9
    foreach row $rows {
        lassign $row a b setup hold_slow hold_fast
        set d [expr {[dict get $shifts $b] - [dict get $shifts $a]}]
        if {$setup ne ""} {
            set least [expr {min($least, $setup + $d - $reserve)}]
        }
        if {$hold_slow ne ""} {
            set least [expr {min($least, $hold_slow - $d)}]
        }
        if {$hold_fast ne ""} {
            set least [expr {min($least, $hold_fast - $ratio * $d)}]
        }
    }
    return $least
}

proc noe_partition_clocks {} {
    set block   [ord::get_db_block]
    set reserve $::env(PARTITION_CLOCK_SETUP_RESERVE)
    set step    5.0
    set limit   400.0
    estimate_parasitics -placement
    set groups [noe_crossing_groups $block]
    set rows   [noe_crossing_slacks $groups]

    # Fast-to-slow delay ratio of the tree, from the partitions' own pins
    set slow_sum 0.0
    set fast_sum 0.0
    dict for {name pins} $groups {
        if {$name ne "TOP"} {
            set slow_sum [expr {$slow_sum + [noe_pin_arrival $name/clk_core slow]}]
            set fast_sum [expr {$fast_sum + [noe_pin_arrival $name/clk_core fast]}]
        }
    }
    set ratio [expr {$fast_sum / $slow_sum}]

    # Coordinate search from no shift, one partition at a time, until no
    # single step of any partition improves the least margin
    set shifts [dict create]
    dict for {name pins} $groups {
        dict set shifts $name 0.0
    }
    set best [noe_shift_score $rows $shifts $reserve $ratio]
    set improved 1
    while {$improved} {
        set improved 0
        dict for {name pins} $groups {
            if {$name eq "TOP"} {
                continue
            }
            foreach direction {1 -1} {
                while {1} {
                    set trial [dict replace $shifts $name [expr {[dict get $shifts $name] + $direction * $step}]]
                    set value [dict get $trial $name]
                    if {$value < 0 || $value > $limit} {
                        break
                    }
                    set score [noe_shift_score $rows $trial $reserve $ratio]
                    if {$score <= $best} {
                        break
                    }
                    set best $score
                    set shifts $trial
                    set improved 1
                }
            }
        }
    }
    utl::info FLW 972 [format "least crossing margin %.1f ps with shifts %s (fast/slow ratio %.2f)" \
        $best $shifts $ratio]

    # Delay chains of clock buffers beside each pin, added one at a time
    # until the pin's slow arrival has moved by the shift
    set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
    dict for {name shift} $shifts {
        if {$name eq "TOP" || $shift <= 0} {
            continue
        }
        set inst  [$block findInst $name]
        set iterm [$inst findITerm clk_core]
        lassign [$iterm getAvgXY] found x y
        set start [noe_pin_arrival $name/clk_core slow]
        set count 0
        while {[noe_pin_arrival $name/clk_core slow] - $start < $shift - 8.0} {
            incr count
            set net    [$iterm getNet]
            set buffer [odb::dbInst_create $block $master "${name}_clock_delay$count"]
            set output [odb::dbNet_create $block "${name}_clock_delay_net$count"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm connect $output
            estimate_parasitics -placement
            if {$count > 40} {
                utl::error FLW 973 "delay chain of $name exceeds 40 buffers"
            }
        }
        utl::info FLW 974 [format "%s clock pin %.1f ps later through %d buffers (shift %.1f)" $name \
            [expr {[noe_pin_arrival $name/clk_core slow] - $start}] $count $shift]
    }
    detailed_placement
    estimate_parasitics -placement
    noe_crossing_slacks $groups
}

# Latest rising clock arrival at a pin, in ps: the slow scene gives the
# later of the two arrivals that the timer keeps, the fast scene the earlier
proc noe_pin_arrival {pin scene} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin [get_pins $pin]] vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
    if {[llength $arrivals] != 2} {
        utl::error FLW 975 "$pin has [llength $arrivals] clock arrivals, not one a scene"
    }
    set arrivals [lsort -real $arrivals]
    return [expr {$scene eq "slow" ? [lindex $arrivals 1] : [lindex $arrivals 0]}]
}
