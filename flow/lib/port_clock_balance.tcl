# -----------------------------------------------------------------------------
# port_clock_balance.tcl : port registers onto leaves near their clocks' mean
# -----------------------------------------------------------------------------
# Sourced by the repair rounds after routing (eco_repair.tcl) of a level that
# sets PORT_CLOCK_BALANCE (ps). Sign-off holds every register on a port path
# within 5% of the period (44.4 ps) of its clock's mean arrival at every
# corner, and that mean is the mean of every register of the clock, as the
# port budgets count from it, not of the port registers alone (719.7 ps
# against 731.5 ps at SS in run record 021). port_clock_balance reads the
# extracted wires at each corner that the session has loaded, finds the
# port registers that lie further than PORT_CLOCK_BALANCE from their clock's
# mean at any corner, and moves them:
#  - a port register that is early at every corner, with every port
#    register of its leaf net that is early at every corner, behind a delay
#    buffer (BUFx6f) fed from that net and placed at their centre; a buffer
#    adds about 10 ps at FF and 16 ps at SS. Moved one by one, they left
#    their leaf lighter and its other port registers earlier;
#  - any other onto the register leaf net of the same clock gate (the same
#    gate, or none for free-running registers), within
#    PORT_CLOCK_BALANCE_REACH um (default 60) of its driver, whose
#    registers lie nearest the means over the corners, where that brings it
#    nearer by at least 5 ps and the leaf has taken fewer than
#    PORT_CLOCK_BALANCE_LEAF_ADD (default 4) registers in this round, so
#    that no leaf gains a load that moves its own registers.
# A leaf net of one gate carries the same clock as any other, and a buffer
# on it passes the same edge, so the function stays as it is. The routine
# returns the nets that gained or lost a pin, or are new, whose wires the
# round takes off and routes; the round then repairs hold and setup of the
# moved registers' paths.
#
# In run record 021 the top's rounds read SS alone against the port
# registers' own mean; sign-off then read 45.9 ps at SS at one stream output
# register behind a far-leaf buffer and 46.0 ps at FF at 42 free-running
# port registers (the sequencer's and the stream ports' control registers),
# which lead the gated registers by more at FF than at SS (-22 ps at SS,
# -46 ps at FF on the extracted wires of that top), with no free-running
# leaf within reach that is later at FF.
#
# A port register is a register that a top-level port reaches through
# combinational cells only, or that reaches one so; the clock, reset, scan
# and test-mode ports are left out, and hard blocks end the search, as
# sign-off counts the port registers (888 of clk_core and 68 of clk_ring
# at the top).

proc port_clock_is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_clock_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match clk* $name] || [string match *rst* $name] || [string match scan* $name]
            || $name eq "test_mode" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list $net]
        set seen {}
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal] == $forward} {
                    continue
                }
                if {[port_clock_is_register $inst]} {
                    dict set registers [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
                        continue
                    }
                    if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                        lappend pending $next
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

# The clock gate above a clock net ("" where buffers alone lead to the port)
proc port_clock_gate_of {net} {
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Latest rising arrival at the register's clock pin in each corner that the
# session has loaded: a dict of corner and ps
proc port_clock_arrival {inst} {
    set vertex [lindex [[sta::get_port_pin_error pin [get_pins "[$inst getName]/CLK"]] vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set corner [lindex [$path tag] 1]
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner]} {
            dict set arrivals $corner $arrival
        }
    }
    $paths finish
    if {[dict size $arrivals] == 0} {
        utl::error FLW 885 "port clock balance: no clock arrival at [$inst getName]/CLK"
    }
    return $arrivals
}

# The largest distance from the means over the corners, and its corner
proc port_clock_error {arrivals means} {
    set worst -1.0
    set at ""
    dict for {corner mean} $means {
        if {![dict exists $arrivals $corner]} {
            utl::error FLW 886 "port clock balance: no arrival at corner $corner"
        }
        set error [expr {abs([dict get $arrivals $corner] - $mean)}]
        if {$error > $worst} {
            set worst $error
            set at $corner
        }
    }
    return [list $worst $at]
}

# 1 where the arrivals lie before the means at every corner
proc port_clock_early {arrivals means} {
    dict for {corner mean} $means {
        if {[dict get $arrivals $corner] >= $mean} {
            return 0
        }
    }
    return 1
}

proc port_clock_add {sums arrivals} {
    dict for {corner arrival} $arrivals {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $arrival}]
    }
    return $sums
}

proc port_clock_divide {sums count} {
    set means {}
    dict for {corner sum} $sums {
        dict set means $corner [expr {$sum / $count}]
    }
    return $means
}

proc port_clock_format {values} {
    set text {}
    dict for {corner value} $values {
        lappend text [format "%s %.1f" $corner $value]
    }
    return [join $text ", "]
}

proc port_clock_name {inst} {
    return [lindex [get_full_name [get_property [get_pins "[$inst getName]/CLK"] clocks]] 0]
}

proc port_clock_balance {limit spef} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reach [expr {([info exists ::env(PORT_CLOCK_BALANCE_REACH)] ? $::env(PORT_CLOCK_BALANCE_REACH) : 60) * $units}]
    set leaf_add [expr {[info exists ::env(PORT_CLOCK_BALANCE_LEAF_ADD)] ? $::env(PORT_CLOCK_BALANCE_LEAF_ADD) : 4}]
    set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    if {$delay_master eq "NULL"} {
        utl::error FLW 887 "port clock balance: no BUFx6f_ASAP7_75t_L"
    }
    if {![file exists $spef]} {
        utl::error FLW 880 "port clock balance: no extraction $spef"
    }
    read_spef $spef
    sta::worst_slack_cmd max

    # Leaf nets: every register clock net, with its gate, its driver's
    # place and its registers' summed arrivals; and each clock's summed
    # arrivals over all its registers
    set leaves {}
    set all_sums {}
    set all_counts {}
    foreach inst [$block getInsts] {
        if {![port_clock_is_register $inst] || [set iterm [$inst findITerm CLK]] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $leaves $name]} {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            dict set leaves $name [dict create net $net gate [port_clock_gate_of $net] x $x y $y sums {} count 0 added 0]
        }
        set arrival [port_clock_arrival $inst]
        dict set leaves $name sums [port_clock_add [dict get $leaves $name sums] $arrival]
        dict set leaves $name count [expr {[dict get $leaves $name count] + 1}]
        set clock [port_clock_name $inst]
        dict set all_sums $clock [port_clock_add [expr {[dict exists $all_sums $clock] ? [dict get $all_sums $clock] : {}}] $arrival]
        dict incr all_counts $clock
    }
    set means {}
    dict for {clock sums} $all_sums {
        dict set means $clock [port_clock_divide $sums [dict get $all_counts $clock]]
        utl::info FLW 888 "port clock balance: $clock mean over [dict get $all_counts $clock] registers [port_clock_format [dict get $means $clock]]"
    }

    set registers [port_clock_registers]
    if {[llength $registers] == 0} {
        utl::error FLW 881 "port clock balance: no port register"
    }
    set changed {}
    set moved 0
    set delayed 0
    set left 0
    set early_leaves {}
    foreach inst $registers {
        set clock [port_clock_name $inst]
        set clock_means [dict get $means $clock]
        set arrival [port_clock_arrival $inst]
        lassign [port_clock_error $arrival $clock_means] error corner
        if {$error <= $limit} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set old [$iterm getNet]
        if {[port_clock_early $arrival $clock_means]} {
            dict set early_leaves [$old getName] 1
            utl::info FLW 889 [format "port register %s of %s on %s early at every corner (%s; means %s): its leaf's early port registers behind a delay buffer" \
                [$inst getName] $clock [$old getName] [port_clock_format $arrival] [port_clock_format $clock_means]]
            continue
        }
        set gate [port_clock_gate_of $old]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_error [expr {$error - 5.0}]
        dict for {name leaf} $leaves {
            if {$name eq [$old getName] || [dict get $leaf gate] ne $gate || [dict get $leaf count] == 0
                || [dict get $leaf added] >= $leaf_add} {
                continue
            }
            if {abs([dict get $leaf x] - $x) + abs([dict get $leaf y] - $y) > $reach} {
                continue
            }
            set leaf_error [lindex [port_clock_error [port_clock_divide [dict get $leaf sums] [dict get $leaf count]] $clock_means] 0]
            if {$leaf_error < $best_error} {
                set best $name
                set best_error $leaf_error
            }
        }
        if {$best ne ""} {
            set new [dict get $leaves $best net]
            $iterm disconnect
            $iterm connect $new
            dict set leaves $best added [expr {[dict get $leaves $best added] + 1}]
            dict set changed [$old getName] $old
            dict set changed [$new getName] $new
            incr moved
            utl::info FLW 883 [format "port register %s of %s from %s (%s) to %s (its registers at %s), means %s" \
                [$inst getName] $clock [$old getName] [port_clock_format $arrival] $best \
                [port_clock_format [port_clock_divide [dict get $leaves $best sums] [dict get $leaves $best count]]] \
                [port_clock_format $clock_means]]
            continue
        }
        incr left
        utl::warn FLW 882 [format "port register %s of %s %.1f ps from the mean at %s (%s; means %s): no leaf of its gate within reach" \
            [$inst getName] $clock $error $corner [port_clock_format $arrival] [port_clock_format $clock_means]]
    }

    # One delay buffer for each leaf net that holds an early port register
    # over the bound, with every port register of that net that is early at
    # every corner: moved alone, they left the net lighter and its other
    # port registers earlier: the final extraction of the first build of
    # run record 022 read three of the sequencer's leaves up to 48.6 ps
    # early at FF where its second round had read them within the bound
    set early_groups {}
    foreach inst $registers {
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {[dict exists $early_leaves [$net getName]]
            && [port_clock_early [port_clock_arrival $inst] [dict get $means [port_clock_name $inst]]]} {
            dict lappend early_groups [$net getName] $iterm
        }
    }
    set name_count 0
    dict for {name group} $early_groups {
        set old [dict get $leaves $name net]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        incr name_count
        while {[$block findInst "port_delay_buffer$name_count"] ne "NULL" || [$block findNet "port_delay_net$name_count"] ne "NULL"} {
            incr name_count
        }
        set buffer [odb::dbInst_create $block $delay_master "port_delay_buffer$name_count"]
        set output [odb::dbNet_create $block "port_delay_net$name_count"]
        $output setSigType CLOCK
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        incr delayed [llength $group]
        dict set changed [$old getName] $old
        dict set changed [$output getName] $output
        utl::info FLW 890 "port_delay_buffer$name_count on $name drives [llength $group] port registers"
    }
    if {[dict size $early_groups] > 0} {
        global_connect
    }
    utl::info FLW 884 "port clock balance: $moved port registers moved, $delayed behind [dict size $early_groups] delay buffers, $left left, of [llength $registers]"
    return [dict values $changed]
}
