# -----------------------------------------------------------------------------
# cts_scan_order.tcl : scan chains ordered by clock arrival after the tree
# -----------------------------------------------------------------------------
# Chains stitched by location before the tree pass between gated branches
# at almost every step (the top's stream buffer has fifteen). Branches that
# part near the root lose the 5% derate of both clock paths from each scan
# hold check, about 85 ps at the top, and most scan inputs failed hold.
# Once the tree is built, each domain's flops are restitched over the same scan ports
# in the order of a walk down the clock tree: a leaf's flops follow one
# another by location, and at every branch point the later branch comes
# first, so that neighbours in a chain share all but the last stages of
# their clock path and each step between branches goes to an earlier clock.
# A synchronizer's first stage keeps its follower right after it. Buffers
# that only drove scan inputs are removed, and the chain report is written
# again.

proc noe_scan_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan input pins and buffers reached from a net through buffers
proc noe_scan_follow {net sinks_var buffers_var} {
    upvar $sinks_var sinks $buffers_var buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[noe_scan_is_flop $inst] && $pin eq "SI"} {
            lappend sinks $iterm
        } elseif {[string match scan_out_buffer_* [$inst getName]]} {
            lappend sinks $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                set before [llength $sinks]
                noe_scan_follow $out sinks buffers
                if {[llength $sinks] > $before} {
                    lappend buffers $inst
                }
            }
        }
    }
}

# Walk of the clock tree below a net: returns {latest arrival, units in
# chain order}. A leaf's units run by location; branches run latest first.
proc noe_scan_walk {net by_leaf depth} {
    if {$depth > 64} {
        utl::error FLW 986 "clock tree deeper than 64 stages at [$net getName]"
    }
    set parts {}
    if {[dict exists $by_leaf [$net getName]]} {
        set units [lsort -real -index 1 [dict get $by_leaf [$net getName]]]
        set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 0}]]
        lappend parts [list $latest $units]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG|INV|HB)} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set part [noe_scan_walk [$output getNet] $by_leaf [expr {$depth + 1}]]
                if {[llength [lindex $part 1]]} {
                    lappend parts $part
                }
            }
        }
    }
    set latest 0.0
    set order {}
    foreach part [lsort -real -decreasing -index 0 $parts] {
        set latest [expr {max($latest, [lindex $part 0])}]
        lappend order {*}[lindex $part 1]
    }
    return [list $latest $order]
}

proc noe_scan_order {} {
    set block  [ord::get_db_block]
    set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]
    estimate_parasitics -placement

    # ---- Chains as stitched ----
    set chains [dict create]
    set scan_buffers {}
    foreach port $::env(SCAN_PORTS) {
        set start [$block findNet "scan_in_buffered_$port"]
        if {$start eq "NULL"} {
            continue
        }
        set order {}
        set net $start
        while {1} {
            set sinks {}
            set buffers {}
            noe_scan_follow $net sinks buffers
            if {[llength $sinks] != 1} {
                utl::error FLW 981 "scan chain $port: [llength $sinks] scan inputs after [llength $order] flops"
            }
            lappend scan_buffers {*}$buffers
            set inst [[lindex $sinks 0] getInst]
            if {![noe_scan_is_flop $inst]} {
                break
            }
            lappend order $inst
            set net [[$inst findITerm QN] getNet]
        }
        dict set chains $port $order
    }

    # ---- Units by domain ----
    # The domain of each port is read from the chain report of placement
    set port_domain [dict create]
    set report [open $::env(REPORTS_DIR)/scan_chains.tsv r]
    gets $report
    while {[gets $report line] >= 0} {
        lassign [split $line \t] port in out domain
        dict set port_domain $port $domain
    }
    close $report
    set domain_ports [dict create]
    set domain_units [dict create]
    dict for {port order} $chains {
        if {![dict exists $port_domain $port]} {
            utl::error FLW 984 "scan chain $port is missing from the chain report"
        }
        set domain [dict get $port_domain $port]
        dict lappend domain_ports $domain $port
        for {set i 0} {$i < [llength $order]} {incr i} {
            set inst [lindex $order $i]
            set unit [list $inst]
            foreach pattern $sync_first {
                if {[string match $pattern [$inst getName]]} {
                    incr i
                    lappend unit [lindex $order $i]
                    break
                }
            }
            set arrival [clock_arrival_at "[$inst getName]/CLK"]
            lassign [$inst getLocation] x y
            dict lappend domain_units $domain [list $arrival $x $unit]
        }
    }

    # ---- New order and connections ----
    set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
    puts $report "chain\tscan_in\tscan_out\tdomain\tposition\tinstance"
    dict for {domain units} $domain_units {
        # Units by the first flop's clock net, and the walk from the port
        set by_leaf [dict create]
        foreach unit $units {
            set leaf [[[lindex $unit 2 0] findITerm CLK] getNet]
            dict lappend by_leaf [$leaf getName] $unit
        }
        set root [[$block findBTerm $domain] getNet]
        set flat [lindex [noe_scan_walk $root $by_leaf 0] 1]
        if {[llength $flat] != [llength $units]} {
            utl::error FLW 985 "clock walk of $domain reached [llength $flat] of [llength $units] scan units"
        }
        set ports [lsort -integer [dict get $domain_ports $domain]]
        set count [llength $flat]
        set chain_count [llength $ports]
        for {set c 0} {$c < $chain_count} {incr c} {
            set port  [lindex $ports $c]
            set first [expr {$c * $count / $chain_count}]
            set last  [expr {($c + 1) * $count / $chain_count - 1}]
            set previous [$block findNet "scan_in_buffered_$port"]
            set position 0
            foreach unit [lrange $flat $first $last] {
                foreach inst [lindex $unit 2] {
                    set si [$inst findITerm SI]
                    $si disconnect
                    $si connect $previous
                    set previous [[$inst findITerm QN] getNet]
                    puts $report "$port\tscan_in\[$port\]\tscan_out\[$port\]\t$domain\t$position\t[$inst getName]"
                    incr position
                }
            }
            set out_buffer [$block findInst "scan_out_buffer_$port"]
            set a [$out_buffer findITerm A]
            $a disconnect
            $a connect $previous
            utl::info FLW 982 "scan chain $port on $domain: $position flops, arrivals [format %.1f [lindex $flat $first 0]] to [format %.1f [lindex $flat $last 0]] ps"
        }
    }
    close $report

    # ---- Buffers left without loads ----
    set removed 0
    foreach inst [lreverse $scan_buffers] {
        set out [[$inst findITerm Y] getNet]
        set loads 0
        if {$out ne "NULL"} {
            foreach iterm [$out getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$out getBTerms]]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
        }
    }
    utl::info FLW 983 "$removed scan-only buffers removed"
    estimate_parasitics -placement
}
