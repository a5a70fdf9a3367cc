# -----------------------------------------------------------------------------
# cts_finish.tcl : bank clocks, early flag clock and repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

proc clock_leaf_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# True when the net's clock passes buffers only on its way from the port
proc clock_ungated {net} {
    while {$net ne "NULL"} {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Latest rising arrival at an instance pin, in the session's time unit. The
# timing graph is brought up to date first.
proc clock_arrival_at {pin_name} {
    sta::worst_slack_cmd max
    set vertex  [lindex [[sta::get_port_pin_error pin [get_pins $pin_name]] vertices] 0]
    set latest  0.0
    set paths   [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [sta::time_sta_ui $latest]
}

# Mean latest rising arrival at the clock pins of a list of instances
proc mean_clock_arrival_of {instances pin_name} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach inst $instances {
        set sum [expr {$sum + [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $instances])}]
}

proc timing_on_estimates {} {
    set ::clock_tree_built 1
    read_sdc $::env(NOE_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# =============================================================================
# Free-running registers against gated ones
# =============================================================================
# The tree builder balances the free-running registers against the clock
# gates' subtrees by a chain of delay buffers at the root of their own tree.
# Its estimate of the gated subtrees is long: in the routed lane of run
# record 016 the free-running registers (49, among them most port
# registers) came 44 ps after the gated ones (2,419) at SS, and the corner
# turn's 26 ps, so the port registers on them were over the port skew
# limit. Buffers of that chain are taken out, one at a time, while the
# free-running registers come more than half a buffer delay after the gated
# ones on the placement estimate.
timing_on_estimates
set free_running {}
set gated {}
set chain {}
set ungated_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [clock_leaf_of $inst]
    if {$net eq "NULL" || [clock_driver_of $net] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $ungated_nets $name]} {
        dict set ungated_nets $name [clock_ungated $net]
    }
    if {![dict get $ungated_nets $name]} {
        lappend gated $inst
        continue
    }
    lappend free_running $inst
    while {$net ne "NULL"} {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[string match delaybuf* [$driver getName]] && [lsearch -exact $chain [$driver getName]] < 0} {
            lappend chain [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
if {[llength $free_running] > 0 && [llength $gated] > 0} {
    while {1} {
        set free_mean  [mean_clock_arrival_of $free_running CLK]
        set gated_mean [mean_clock_arrival_of $gated CLK]
        utl::info FLW 965 [format "free-running registers %.1f, gated registers %.1f (%d and %d), %d delay buffers" \
            $free_mean $gated_mean [llength $free_running] [llength $gated] [llength $chain]]
        if {[llength $chain] == 0} {
            break
        }
        set buffer [$block findInst [lindex $chain end]]
        set step [expr {[get_property [get_pins "[$buffer getName]/Y"] arrival_max_rise]
                        - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
        if {$free_mean - $gated_mean <= $step / 2} {
            break
        }
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
    }
}

# =============================================================================
# Banks onto the register tree
# =============================================================================
# Each bank takes the leaf net of the nearest register that the tree clocks
# through buffers alone, so that it is clocked with the free-running
# registers around it and never through a clock gate.
set leaves {}
set ungated {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
    }
    set net [clock_leaf_of $inst]
    if {$net eq "NULL" || [clock_driver_of $net] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $ungated $name]} {
        dict set ungated $name [clock_ungated $net]
    }
    if {[dict get $ungated $name]} {
        lappend leaves [list {*}[$inst getLocation] $net]
    }
}

# A bank's clock pin is far from any leaf buffer, so each bank gets a buffer
# of its own beside the pin, fed from the nearest such leaf net. Where that
# leaf is far off, repeaters every 40 um keep the clock slew in bounds.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeater_step [expr {40 * [$block getDbUnitsPerMicron]}]
foreach entry $::bank_clock_pins {
    lassign $entry bank_name
    set bank  [$block findInst $bank_name]
    set iterm [$bank findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            lassign [list $leaf_net $distance $leaf_x $leaf_y] best best_distance best_x best_y
        }
    }
    if {$best eq ""} {
        utl::error FLW 961 "no register leaf for bank $bank_name"
    }
    set stages [expr {1 + int($best_distance / $repeater_step)}]
    set name   "[string map {. _} $bank_name]_clock"
    set net    $best
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer$stage"]
        set output [odb::dbNet_create $block "${name}_net$stage"]
        set share  [expr {double($stage) / $stages}]
        set buffer_x [expr {round($best_x + ($x - [$buffer_master getWidth] - 500 - $best_x) * $share)}]
        set buffer_y [expr {round($best_y + ($y - $best_y) * $share)}]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
    }
    $iterm connect $net
    utl::info FLW 962 [format "bank %s clocked through %d buffers from %s, %.1f um away" $bank_name $stages \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# =============================================================================
# Constraints against the built tree
# =============================================================================
timing_on_estimates

# =============================================================================
# Bank clock arrival at the register mean
# =============================================================================
# From a register leaf, a bank's buffers clocked it 128 to 144 ps after the
# registers' mean at SS (corner turn and lane, run record 016), and the bank
# inputs' 50 ps hold then took about 2,800 hold buffers in the corner turn.
# The first buffer of each bank's chain moves up the tree, one level at a
# time, while that brings the bank's clock pin nearer the registers' mean.
set registers [concat $free_running $gated]
set register_mean [mean_clock_arrival_of $registers CLK]
foreach entry $::bank_clock_pins {
    lassign $entry bank_name
    set bank  [$block findInst $bank_name]
    set first [$block findInst "[string map {. _} $bank_name]_clock_buffer1"]
    set arrival [mean_clock_arrival_of [list $bank] clk]
    set levels 0
    while {1} {
        set feed   [[$first findITerm A] getNet]
        set driver [clock_driver_of $feed]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        [$first findITerm A] disconnect
        [$first findITerm A] connect $upper
        estimate_parasitics -placement
        set moved [mean_clock_arrival_of [list $bank] clk]
        if {abs($moved - $register_mean) >= abs($arrival - $register_mean)} {
            [$first findITerm A] disconnect
            [$first findITerm A] connect $feed
            estimate_parasitics -placement
            break
        }
        set arrival $moved
        incr levels
    }
    utl::info FLW 966 [format "bank %s clocked at %.1f, %d levels up, registers' mean %.1f" $bank_name \
        [mean_clock_arrival_of [list $bank] clk] $levels $register_mean]
}

# =============================================================================
# Early clock of the flag registers
# =============================================================================
# The flag registers are moved up the tree until they lead their old leaf
# by the stall loop's early clock share.
if {[info exists ::env(EARLY_CLOCK_REGISTERS)]} {
    set lead $::env(EARLY_CLOCK_LEAD)
    foreach inst [$block getInsts] {
        if {![string match $::env(EARLY_CLOCK_REGISTERS) [$inst getName]]} {
            continue
        }
        set clock_pin "[$inst getName]/CLK"
        set leaf_arrival [clock_arrival_at $clock_pin]
        set net [clock_leaf_of $inst]
        set chosen $net
        while {1} {
            set driver [clock_driver_of $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            set chosen $net
            set driver_arrival [clock_arrival_at "[$driver getName]/A"]
            if {$leaf_arrival - $driver_arrival >= $lead} {
                break
            }
        }
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $chosen
        estimate_parasitics -placement
        utl::info FLW 963 [format "%s clocked from %s, %.1f ps before its leaf (%.1f)" [$inst getName] [$chosen getName] \
            [expr {$leaf_arrival - [clock_arrival_at $clock_pin]}] $leaf_arrival]
    }
}

# =============================================================================
# Repair
# =============================================================================
repair_timing_helper
detailed_placement
utl::info FLW 964 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
