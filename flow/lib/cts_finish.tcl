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
# ones on the placement estimate. At the top the estimate is short instead:
# its free-running registers came 132 ps before its gated ones (run record
# 018), with u_stream_in's port registers 58.6 ps before the port
# registers' mean at sign-off. A level that sets FREE_RUNNING_MAX_LEAD (ps)
# gets copies of the chain's buffer nearest the root added after it, one at
# a time, while the free-running registers lead the gated ones by more than
# that. A copy that does not bring them at least a quarter of a buffer
# delay nearer is taken out again and the chain is left as it is (a chain
# that also clocks gated registers). Brought to the gated registers' mean
# (12 copies) on the top of run record 018, the tree stage's repair ended
# at -107.7 ps of setup and -84.2 ps of hold on the stream registers: the
# top's paths had been repaired to the early free-running clock, so no
# level sets it yet.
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

    # clk_core's registers alone: the top's 83 clk_ring registers have no
    # gate and a tree of their own, and counted as free-running they put
    # that mean about 125 ps early
    if {[lsearch -exact [get_full_name [get_property [get_pins "[$inst getName]/CLK"] clocks]] clk_core] < 0} {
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
# A copy of the chain's buffer after it, driving all that it drove; 0 and
# the copy taken out again when it brings the free-running registers less
# than a quarter of a buffer delay nearer the gated ones
set ::chain_added 0
proc free_running_chain_extend {buffer free_running gated step} {
    set block [ord::get_db_block]
    set before [expr {[mean_clock_arrival_of $gated CLK] - [mean_clock_arrival_of $free_running CLK]}]
    incr ::chain_added
    set copy   [odb::dbInst_create $block [$buffer getMaster] "delaybuf_added_$::chain_added"]
    set output [odb::dbNet_create $block "delaybuf_added_net_$::chain_added"]
    $output setSigType CLOCK
    set input [[$buffer findITerm Y] getNet]
    foreach iterm [$input getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $output
    estimate_parasitics -placement
    set after [expr {[mean_clock_arrival_of $gated CLK] - [mean_clock_arrival_of $free_running CLK]}]
    if {$before - $after >= $step / 4} {
        return 1
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $copy} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    utl::info FLW 969 [format "a copy of %s moved the free-running registers %.1f nearer the gated ones; chain left as it is" \
        [$buffer getName] [expr {$before - $after}]]
    return 0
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
        if {[info exists ::env(FREE_RUNNING_MAX_LEAD)] && $gated_mean - $free_mean > max($step / 2, $::env(FREE_RUNNING_MAX_LEAD))} {
            if {![free_running_chain_extend $buffer $free_running $gated $step]} {
                break
            }
            continue
        }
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
# Banks onto the tree
# =============================================================================
# The tree builder gives the banks no branch (cts_prepare.tcl). Each bank
# gets a chain of buffers, one every 40 um, from a net that the tree
# reaches through buffers alone, never through a clock gate, and the net is
# chosen so that the bank is clocked at the registers' mean. From the
# nearest register leaf, the banks came 128 to 144 ps after that mean at SS
# (run record 016), and the bank inputs' 50 ps of hold then took about
# 2,800 hold buffers in the corner turn. Moving the chain's first buffer up
# the tree instead loaded the trunk of the free-running registers with
# stubs of up to 100 um and made them 38 ps late in the corner turn and
# 80 ps in the lane, so a chain starts beside the driver of its net.
set ::buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set ::repeater_step [expr {40 * [$block getDbUnitsPerMicron]}]

proc bank_chain_stages {distance} {
    return [expr {1 + int($distance / $::repeater_step)}]
}

# A chain from (from_x, from_y), its first buffer there, to the bank's pin
proc bank_chain_build {bank_name net from_x from_y} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $bank_name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x - [$::buffer_master getWidth] - 500}]
    set stages [bank_chain_stages [expr {abs($from_x - $x) + abs($from_y - $y)}]]
    set name "[string map {. _} $bank_name]_clock"
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $::buffer_master "${name}_buffer$stage"]
        set output [odb::dbNet_create $block "${name}_net$stage"]
        set share  [expr {double($stage - 1) / $stages}]
        $buffer setLocation [expr {round($from_x + ($x - $from_x) * $share)}] [expr {round($from_y + ($y - $from_y) * $share)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
    }
    $iterm connect $net
    return $stages
}

proc bank_chain_remove {bank_name} {
    set block [ord::get_db_block]
    [[$block findInst $bank_name] findITerm clk] disconnect
    set name "[string map {. _} $bank_name]_clock"
    for {set stage 1} {[set buffer [$block findInst "${name}_buffer$stage"]] ne "NULL"} {incr stage} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet "${name}_net$stage"]
    }
}

# The nets that the tree reaches from the clock port through buffers alone
set tree_nets {}
set roots {}
foreach inst $free_running {
    set net [clock_leaf_of $inst]
    while {$net ne "NULL" && [set driver [clock_driver_of $net]] ne "NULL"} {
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL"} {
        dict set roots [$net getName] $net
    }
}
set pending [dict values $roots]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $tree_nets [$output getName]]} {
                dict set tree_nets [$output getName] $output
                lappend pending $output
            }
        }
    }
}

# First, each bank from the nearest leaf of the free-running registers,
# which gives the delay of a chain's stage on this layout
set leaves {}
foreach inst $free_running {
    lappend leaves [list {*}[$inst getLocation] [clock_leaf_of $inst]]
}
set first_feed {}
foreach entry $::bank_clock_pins {
    lassign $entry bank_name
    lassign [[[$block findInst $bank_name] findITerm clk] getAvgXY] found x y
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
    set stages [bank_chain_build $bank_name $best $best_x $best_y]
    dict set first_feed $bank_name [list $best $stages]
}
global_connect
timing_on_estimates

proc driver_arrival {net} {
    return [get_property [get_pins "[[clock_driver_of $net] getName]/Y"] arrival_max_rise]
}

set register_mean [mean_clock_arrival_of [concat $free_running $gated] CLK]
set stage_delays {}
dict for {bank_name feed} $first_feed {
    lassign $feed net stages
    lappend stage_delays [expr {([mean_clock_arrival_of [list [$block findInst $bank_name]] clk] - [driver_arrival $net]) / $stages}]
}
set stage_delay [expr {[llength $stage_delays] > 0 ? [tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays] : 0.0}]
utl::info FLW 967 [format "bank chains: %.1f a stage, registers' mean %.1f" $stage_delay $register_mean]

# Then each bank from the tree net whose driver's arrival and distance give
# the arrival nearest the registers' mean, the nearer net on a tie within
# half a stage
set candidates {}
dict for {name net} $tree_nets {
    lappend candidates [list $net [driver_arrival $net] {*}[[clock_driver_of $net] getLocation]]
}
dict for {bank_name feed} $first_feed {
    lassign [[[$block findInst $bank_name] findITerm clk] getAvgXY] found x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set error [expr {abs($arrival + [bank_chain_stages $distance] * $stage_delay - $register_mean)}]
        if {$best eq "" || $error < $best_error - $stage_delay / 2
            || ($error < $best_error + $stage_delay / 2 && $distance < $best_distance)} {
            lassign [list $candidate $error $distance] best best_error best_distance
        }
    }
    lassign $best net arrival driver_x driver_y
    bank_chain_remove $bank_name
    bank_chain_build $bank_name $net $driver_x $driver_y
}
global_connect
detailed_placement

# =============================================================================
# Constraints against the built tree
# =============================================================================
timing_on_estimates
foreach entry $::bank_clock_pins {
    lassign $entry bank_name
    set first [[$block findInst "[string map {. _} $bank_name]_clock_buffer1"] findITerm A]
    utl::info FLW 966 [format "bank %s clocked at %.1f from %s, registers' mean %.1f" $bank_name \
        [mean_clock_arrival_of [list [$block findInst $bank_name]] clk] [[$first getNet] getName] \
        [mean_clock_arrival_of [concat $free_running $gated] CLK]]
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
