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
# for routing, then the next least, and so on. Delay chains can only make a pin later, so no shift is
# negative. Called once the tree is built and the constraints are read.
#
# The stall loop crosses two partition pins in one cycle, and its budget
# (specification 5.3) states each pin's arrival from that partition's mean
# register clock: a lane's conflict at the corner turn's pin 100 ps after the
# corner turn's mean, the corner turn's stall at a lane's pin 483.8 ps after
# that lane's mean. The shifts move the partitions' means against each
# other, so each of those pins is a row of its own in the search. Shifted from
# the crossing slacks alone, lane 0 was clocked about 100 ps after the corner
# turn and its conflict reached the corner turn's pin 167 ps after the corner
# turn's mean at the tree stage (run record 019). Each partition's mean comes
# from its view (LEVEL_clock.txt, write_abstract.tcl), the arrivals from the
# top's timer.
#
# The tree builder also clustered lane 0's pin with sinks east of the corner
# turn, whose full height leaves no way across but the strip: routed, that
# branch reached the pin 493 ps late. A pin whose driver lies beyond another
# partition is first taken over by the latest tree net on its own side that
# is not later than its old driver.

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
            utl::info FLW 905 [format "crossing %-14s to %-14s setup %s, hold %s (slow) %s (fast)" \
                $a $b {*}[lmap v [lrange $row 2 4] {expr {$v eq "" ? "none" : [format %.1f $v]}}]]
        }
    }
    return $rows
}

# Margins of all classes for a set of shifts (ps, later is positive),
# least first. A budget row {from to margin} gains what the partition 'to'
# is shifted later than 'from', less its own reserve.
proc noe_shift_score {rows shifts reserve ratio {budgets {}} {budget_reserve 0}} {
    set margins {}
    foreach row $budgets {
        lassign $row a b margin
        lappend margins [expr {$margin + [dict get $shifts $b] - [dict get $shifts $a] - $budget_reserve}]
    }
    foreach row $rows {
        lassign $row a b setup hold_slow hold_fast
        set d [expr {[dict get $shifts $b] - [dict get $shifts $a]}]
        if {$setup ne ""} {
            lappend margins [expr {$setup + $d - $reserve}]
        }
        if {$hold_slow ne ""} {
            lappend margins [expr {$hold_slow - $d}]
        }
        if {$hold_fast ne ""} {
            lappend margins [expr {$hold_fast - $ratio * $d}]
        }
    }
    return [lsort -real $margins]
}

# True when the margins of one set of shifts are better than another's: the
# least margin that differs is larger. A class that no shift can mend (a
# setup path inside one partition's timing to the top, before the repair)
# then does not stop the others from being shifted: with the least margin
# alone, lane 3's -16.9 ps to the top's registers held lane 0 at 90 ps of
# its 250 (run record 020).
proc noe_better_score {score best} {
    foreach a $score b $best {
        if {abs($a - $b) > 1e-6} {
            return [expr {$a > $b}]
        }
    }
    return 0
}

# True when the straight line between two points runs more than 2 um
# through a partition other than the one given
proc noe_segment_blocked {block from to skip} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getName] eq $skip} {
            continue
        }
        set box [$inst getBBox]
        set low  0.0
        set high 1.0
        foreach {p q} [list [expr {-$dx}] [expr {$x0 - [$box xMin]}] $dx [expr {[$box xMax] - $x0}] \
                            [expr {-$dy}] [expr {$y0 - [$box yMin]}] $dy [expr {[$box yMax] - $y0}]] {
            if {$p == 0} {
                if {$q < 0} {
                    set high -1.0
                }
            } elseif {$p < 0} {
                set low [expr {max($low, double($q) / $p)}]
            } else {
                set high [expr {min($high, double($q) / $p)}]
            }
        }
        if {($high - $low) * hypot($dx, $dy) > 2.0 * [$block getDbUnitsPerMicron]} {
            return 1
        }
    }
    return 0
}

# Nets of the clock tree that buffers alone drive from the port
proc noe_buffered_clock_nets {block port} {
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $found && $output ni $queue} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# True when two points lie on either side of the corner turn, both north of
# its south edge: a wire between them can only cross the full-height corner
# turn, whose horizontal layers are blocked, or go round through the strip.
proc noe_corner_turn_between {block from to} {
    set box [[$block findInst u_corner_turn] getBBox]
    lassign $from x0 y0
    lassign $to x1 y1
    if {min($y0, $y1) <= [$box yMin]} {
        return 0
    }
    return [expr {($x0 < [$box xMin] && $x1 > [$box xMax]) || ($x1 < [$box xMin] && $x0 > [$box xMax])}]
}

# True when the way from a point on a net back to the tree buffer that
# drives the net is blocked: its last wire runs through another partition,
# or a wire further back, behind the repeaters that the clock net repair
# puts on long wires (wire*), crosses the corner turn. Lanes 0 and 2 once
# hung on a repeater in their own channel that a leaf east of the corner
# turn drove; global routing took that net over the corner turn, 206 gcells
# over capacity, and detailed routing left 183 shorts there.
proc noe_clock_route_blocked {block net point skip} {
    set last 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set from [lrange [$driver getAvgXY] 1 2]
        if {$last ? [noe_segment_blocked $block $from $point $skip] : [noe_corner_turn_between $block $from $point]} {
            return 1
        }
        set last 0
        set inst [$driver getInst]
        if {![string match wire* [$inst getName]]} {
            return 0
        }
        set input [$inst findITerm A]
        set point [lrange [$input getAvgXY] 1 2]
        set net   [$input getNet]
    }
}

# Repeaters that drive nothing after the pins were taken over, with their
# output nets, until none is left
proc noe_remove_idle_repeaters {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match wire* [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                continue
            }
            utl::info FLW 917 "repeater [$inst getName] drives nothing and is removed"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
}

proc noe_rehome_partition_clocks {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set nets [noe_buffered_clock_nets $block clk_core]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name  [$inst getName]
        set iterm [$inst findITerm clk_core]
        set pin   [lrange [$iterm getAvgXY] 1 2]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![noe_clock_route_blocked $block [$iterm getNet] $pin $name]} {
            continue
        }
        set old [noe_pin_arrival $name/clk_core slow]
        set best ""
        set best_arrival -1.0
        foreach net $nets {
            set output [$net getFirstOutput]
            if {$output eq "NULL" || [noe_clock_route_blocked $block $net $pin $name]} {
                continue
            }
            set arrival [noe_pin_arrival "[[$output getInst] getName]/Y" slow]
            if {$arrival <= $old && $arrival > $best_arrival} {
                set best $net
                set best_arrival $arrival
            }
        }
        if {$best eq ""} {
            utl::error FLW 910 "no clock net on the side of $name/clk_core"
        }
        $iterm disconnect
        $iterm connect $best
        estimate_parasitics -placement
        utl::info FLW 916 [format "%s clock pin taken from %s across a partition to %s (%.1f ps, was %.1f ps)" \
            $name [[$driver getInst] getName] [$best getName] $best_arrival $old]
    }
    noe_remove_idle_repeaters $block
    estimate_parasitics -placement
}

# A partition's clock pin whose tree driver lies further than
# PARTITION_CLOCK_PIN_REACH um from it gets a buffer of its own at the pin,
# so that the partition's clock net, which runs on inside it to its root
# buffers, is driven from beside the pin, as its own sign-off drives it. In
# run record 021 lane 2's pin hung on the last buffer of a balancing chain
# in the strip, 164 um of wire away; its root buffers then took 124.5 and
# 137.2 ps at FF behind that net, on two branches that part only inside the
# lane, and flat timing read hold -2.18 ps inside lane 2, where the lane's
# own sign-off passes.
proc noe_partition_pin_buffers {block} {
    set reach  [expr {$::env(PARTITION_CLOCK_PIN_REACH) * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name  [$inst getName]
        set iterm [$inst findITerm clk_core]
        set net   [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 930 "$name/clk_core has no driver"
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance <= $reach} {
            continue
        }
        set buffer [odb::dbInst_create $block $master "${name}_clock_pin_buffer"]
        set output [odb::dbNet_create $block "${name}_clock_pin_net"]
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        utl::info FLW 934 [format "%s clock pin %.1f um from its driver %s: a buffer of its own at the pin" \
            $name [expr {double($distance) / [$block getDbUnitsPerMicron]}] [[$driver getInst] getName]]
    }
    estimate_parasitics -placement
}

# Mean register clock arrival inside a partition at the slow corner (ps),
# from its view's clock file
proc noe_partition_mean {master} {
    foreach path $::env(PARTITION_CLOCK_MEANS) {
        if {[file tail $path] ne "${master}_clock.txt"} {
            continue
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regexp {mean_clock_arrival_slow_ps (-?[0-9.]+)} $text -> mean]} {
            utl::error FLW 918 "$path holds no mean_clock_arrival_slow_ps line"
        }
        return $mean
    }
    utl::error FLW 918 "no clock file of $master in PARTITION_CLOCK_MEANS"
}

# Latest data arrival at a pin at the slow corner (ps)
proc noe_data_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin [get_pins $pin]] vertices] 0]
    set latest ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set arrival [sta::time_sta_ui [[$paths next] arrival]]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    if {$latest eq ""} {
        utl::error FLW 918 "$pin has no data arrival"
    }
    return $latest
}

# Budget rows of the stall loop at the partition pins, at no shift: a lane's
# conflict at the corner turn's pin, from the corner turn's mean (a row from
# the lane to the corner turn), and the corner turn's stall at a lane's pin,
# from the lane's mean, the stall taken to leave the corner turn at its own
# budget (a row from the corner turn to the lane)
proc noe_stall_budget_rows {block} {
    set conflict_budget $::env(STALL_CONFLICT_PIN_BUDGET)
    set stall_out_budget $::env(STALL_CORNER_TURN_PIN_BUDGET)
    set stall_budget $::env(STALL_LANE_PIN_BUDGET)
    set turn u_corner_turn
    set turn_mean [expr {[noe_pin_arrival $turn/clk_core slow] + [noe_partition_mean noe_corner_turn]}]
    set rows {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set name u_lane$lane
        set lane_mean [expr {[noe_pin_arrival $name/clk_core slow] + [noe_partition_mean noe_lane]}]
        set at_turn [expr {[noe_data_arrival "$turn/lane_conflict\[$lane\]"] - $turn_mean}]
        lappend rows [list $name $turn [expr {$conflict_budget - $at_turn}]]
        set wire [expr {[noe_data_arrival $name/stall] - [noe_data_arrival "$turn/lane_stall\[$lane\]"]}]
        set at_lane [expr {$turn_mean + $stall_out_budget + $wire - $lane_mean}]
        lappend rows [list $turn $name [expr {$stall_budget - $at_lane}]]
        utl::info FLW 980 [format "%s conflict at the corner turn's pin %.1f ps from its mean (budget %.1f); stall at the lane's pin %.1f ps from the lane's mean (budget %.1f, wire %.1f)" \
            $name $at_turn $conflict_budget $at_lane $stall_budget $wire]
    }
    return $rows
}

proc noe_partition_clocks {} {
    set block   [ord::get_db_block]
    set reserve $::env(PARTITION_CLOCK_SETUP_RESERVE)
    set step    5.0
    set limit   400.0
    noe_rehome_partition_clocks
    noe_partition_pin_buffers $block
    estimate_parasitics -placement
    set groups [noe_crossing_groups $block]
    set rows   [noe_crossing_slacks $groups]
    set budgets [noe_stall_budget_rows $block]
    set budget_reserve $::env(STALL_BUDGET_RESERVE)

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
    set best [noe_shift_score $rows $shifts $reserve $ratio $budgets $budget_reserve]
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
                    set score [noe_shift_score $rows $trial $reserve $ratio $budgets $budget_reserve]
                    if {![noe_better_score $score $best]} {
                        break
                    }
                    set best $score
                    set shifts $trial
                    set improved 1
                }
            }
        }
    }
    utl::info FLW 906 [format "least crossing margin %.1f ps with shifts %s (fast/slow ratio %.2f)" \
        [lindex $best 0] $shifts $ratio]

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
                utl::error FLW 907 "delay chain of $name exceeds 40 buffers"
            }
        }
        utl::info FLW 908 [format "%s clock pin %.1f ps later through %d buffers (shift %.1f)" $name \
            [expr {[noe_pin_arrival $name/clk_core slow] - $start}] $count $shift]
    }
    detailed_placement
    estimate_parasitics -placement
    noe_crossing_slacks $groups
    noe_stall_budget_rows $block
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
        utl::error FLW 909 "$pin has [llength $arrivals] clock arrivals, not one a scene"
    }
    set arrivals [lsort -real $arrivals]
    return [expr {$scene eq "slow" ? [lindex $arrivals 1] : [lindex $arrivals 0]}]
}
