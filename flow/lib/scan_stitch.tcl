# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location
# -----------------------------------------------------------------------------
# Sourced after global placement. Flops are split by clock domain; each domain
# gets chains in proportion to its size, at most SCAN_MAX_LENGTH flops long.
# A domain is cut into two horizontal bands per chain, and a chain runs east
# along its first band and back west along the second, so that it starts and
# ends near the scan pins on the west side.

set block       [ord::get_db_block]
set scan_ports  $::env(SCAN_PORTS)
set max_length  $::env(SCAN_MAX_LENGTH)
set sync_first  [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

# ---- Clock domain of a flop ----
# Follows the clock net back through gates, buffers and inverters to a port
proc scan_clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "undriven"
}

# Domains take the scan ports in name order (clk_core before clk_ring), so
# that the constraints know which chain shifts on which clock.
set found {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend found [scan_clock_source [[$inst findITerm CLK] getNet]] $inst
    }
}
set domains {}
foreach domain [lsort [dict keys $found]] {
    dict set domains $domain [dict get $found $domain]
}

# ---- Synchronizer pairs ----
# A synchronizer's first stage is followed in its chain by the stage that it
# feeds, so that it drives nothing else and ends no chain.
set follower {}
set followers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set first 0
    foreach pattern $sync_first {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    if {!$first} {
        continue
    }
    set next {}
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
        set target [$load getInst]
        if {[string match SDFH* [[$target getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            lappend next $target
        } elseif {[regexp {^(BUF|INV)} [[$target getMaster] getName]]} {
            foreach hop [[[$target findITerm Y] getNet] getITerms] {
                if {[[$hop getMTerm] getName] eq "D" && [string match SDFH* [[[$hop getInst] getMaster] getName]]} {
                    lappend next [$hop getInst]
                }
            }
        }
    }
    if {[llength $next] != 1} {
        utl::error FLW 911 "synchronizer stage $name feeds [llength $next] flops"
    }
    dict set follower $inst [lindex $next 0]
    lappend followers [lindex $next 0]
}

# ---- Chains per domain ----
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set allotted {}
set spare [llength $scan_ports]
dict for {domain flops} $domains {
    set least [expr {int(ceil([llength $flops] / double($max_length)))}]
    dict set allotted $domain $least
    incr spare -$least
}
if {$spare < 0} {
    utl::warn FLW 912 "$total flops need more than [llength $scan_ports] chains of $max_length"
    set spare 0
}
while {$spare > 0} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $domains {
        set length [expr {[llength $flops] / double([dict get $allotted $domain])}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr allotted $longest
    incr spare -1
}

# ---- Order and connect ----
proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    return [$qn getNet]
}

# Each scan port gets a buffer of its own, as every other port has
proc scan_port_buffer {block name input output} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tscan_in\tscan_out\tdomain\tposition\tinstance"
set port_index 0
dict for {domain flops} $domains {
    set units {}
    foreach inst $flops {
        if {$inst in $followers} {
            continue
        }
        set location [$inst getLocation]
        set unit [list $inst]
        if {[dict exists $follower $inst]} {
            lappend unit [dict get $follower $inst]
        }
        lappend units [list [lindex $location 0] [lindex $location 1] $unit]
    }
    set units [lsort -real -index 1 $units]

    set chains [dict get $allotted $domain]
    set bands  [expr {2 * $chains}]
    set count  [llength $units]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order {}
        foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
            set first [expr {$band * $count / $bands}]
            set last  [expr {($band + 1) * $count / $bands - 1}]
            set slice [lsort -real -index 0 [lrange $units $first $last]]
            if {$band % 2} {
                set slice [lreverse $slice]
            }
            foreach unit $slice {
                lappend order {*}[lindex $unit 2]
            }
        }
        if {![llength $order]} {
            continue
        }

        set port    [lindex $scan_ports $port_index]
        set in_name "scan_in\[$port\]"
        set out_name "scan_out\[$port\]"
        incr port_index
        if {[llength $order] > $max_length} {
            utl::warn FLW 913 "chain $in_name holds [llength $order] flops"
        }

        set scan_in [$block findBTerm $in_name]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block $in_name]
        }
        set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
        scan_port_buffer $block "scan_in_buffer_$port" [$scan_in getNet] $previous
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
            puts $report "$port\t$in_name\t$out_name\t$domain\t$position\t[$inst getName]"
            incr position
        }

        # The RTL ties scan_out low: drop the tie once the port is taken over
        set scan_out [$block findBTerm $out_name]
        set old [$scan_out getNet]
        $scan_out disconnect
        set port_net [odb::dbNet_create $block "scan_out_buffered_$port"]
        $scan_out connect $port_net
        scan_port_buffer $block "scan_out_buffer_$port" $previous $port_net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
        }
        utl::info FLW 914 "scan chain $in_name to $out_name: [llength $order] flops on $domain"
    }
}
close $report

# Unused scan ports keep their RTL ties
if {$port_index < [llength $scan_ports]} {
    utl::warn FLW 915 "[expr {[llength $scan_ports] - $port_index}] scan ports left unused"
}
