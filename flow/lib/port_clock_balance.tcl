# -----------------------------------------------------------------------------
# port_clock_balance.tcl : port registers onto leaves near their clocks' mean
# -----------------------------------------------------------------------------
# Sourced by the repair rounds after routing (eco_repair.tcl) of a level that
# sets PORT_CLOCK_BALANCE (ps). Sign-off holds every register on a port path
# within 5% of the period (44.4 ps) of the port registers' mean clock
# arrival. port_clock_balance reads the extracted wires, finds the port
# registers of each clock whose arrival lies further than PORT_CLOCK_BALANCE
# from that clock's mean, and hangs each on the register leaf net of the
# same clock gate (the same gate, or none for free-running registers), within
# PORT_CLOCK_BALANCE_REACH um (default 60) of its driver, whose registers
# arrive nearest the mean, where that brings it nearer by at least 5 ps. A
# leaf net of one gate carries the same clock as any other, so the function
# stays as it is. The routine returns the nets that gained or lost a pin,
# whose wires the round takes off and routes again; the round then repairs
# hold and setup of the moved registers' paths.
#
# In run record 021 the top's first round read two port registers outside
# the bound, each on a tree net of its own: u_core_reset_sync.reset_sampled
# on an upper tree buffer of the free-running registers, 57.4 ps before the
# mean, and a stream output register behind a far-leaf buffer fed from a
# leaf net, 57.3 ps after it.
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

proc port_clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc port_clock_name {inst} {
    return [lindex [get_full_name [get_property [get_pins "[$inst getName]/CLK"] clocks]] 0]
}

proc port_clock_balance {limit spef} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reach [expr {([info exists ::env(PORT_CLOCK_BALANCE_REACH)] ? $::env(PORT_CLOCK_BALANCE_REACH) : 60) * $units}]
    if {![file exists $spef]} {
        utl::error FLW 880 "port clock balance: no extraction $spef"
    }
    read_spef $spef
    sta::worst_slack_cmd max

    # Leaf nets: every register clock net, with its gate, its driver's
    # place and its registers' mean arrival
    set leaves {}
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
            dict set leaves $name [dict create net $net gate [port_clock_gate_of $net] x $x y $y sum 0.0 count 0]
        }
        dict set leaves $name sum [expr {[dict get $leaves $name sum] + [port_clock_arrival $inst]}]
        dict set leaves $name count [expr {[dict get $leaves $name count] + 1}]
    }

    set registers [port_clock_registers]
    if {[llength $registers] == 0} {
        utl::error FLW 881 "port clock balance: no port register"
    }
    set sums {}
    set counts {}
    foreach inst $registers {
        set clock [port_clock_name $inst]
        dict set arrivals [$inst getName] [port_clock_arrival $inst]
        dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + [dict get $arrivals [$inst getName]]}]
        dict incr counts $clock
    }
    set changed {}
    set moved 0
    set left 0
    foreach inst $registers {
        set clock [port_clock_name $inst]
        set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
        set arrival [dict get $arrivals [$inst getName]]
        if {abs($arrival - $mean) <= $limit} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set old [$iterm getNet]
        set gate [port_clock_gate_of $old]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_error [expr {abs($arrival - $mean) - 5.0}]
        dict for {name leaf} $leaves {
            if {$name eq [$old getName] || [dict get $leaf gate] ne $gate || [dict get $leaf count] == 0} {
                continue
            }
            if {abs([dict get $leaf x] - $x) + abs([dict get $leaf y] - $y) > $reach} {
                continue
            }
            set error [expr {abs([dict get $leaf sum] / [dict get $leaf count] - $mean)}]
            if {$error < $best_error} {
                set best $name
                set best_error $error
            }
        }
        if {$best eq ""} {
            incr left
            utl::warn FLW 882 [format "port register %s of %s at %.1f ps against the mean %.1f ps: no leaf of its gate within reach" \
                [$inst getName] $clock $arrival $mean]
            continue
        }
        set new [dict get $leaves $best net]
        $iterm disconnect
        $iterm connect $new
        dict set changed [$old getName] $old
        dict set changed [$new getName] $new
        incr moved
        utl::info FLW 883 [format "port register %s of %s from %s (%.1f ps) to %s (its registers at %.1f ps), mean %.1f ps" \
            [$inst getName] $clock [$old getName] $arrival $best [expr {[dict get $leaves $best sum] / [dict get $leaves $best count]}] $mean]
    }
    utl::info FLW 884 "port clock balance: $moved port registers moved, $left left, of [llength $registers]"
    return [dict values $changed]
}
