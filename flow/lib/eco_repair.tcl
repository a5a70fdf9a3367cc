# -----------------------------------------------------------------------------
# eco_repair.tcl : last repair on the routed database, from extracted wires
# -----------------------------------------------------------------------------
# Run through ORFS's run target after the swap (vt_apply.tcl). Reads
# 5_route_vt.odb and writes 5_route.odb.
#
# The timer reads the wires that vt_eco.tcl extracted (5_route_vt_before.spef):
# the swap moves no wire, and extraction in this session would drop the
# router's patches from the database that it writes. A second round (flow.mk,
# LEVEL_eco_rounds) reads the first round's database and its own extraction,
# written in a session of its own (eco_extract.tcl), named by ECO_INPUT. Slew and capacitance
# are repaired, then hold, then setup by sizing; cells that repair leaves
# alone are locked while new and resized cells are legalized, only the nets
# of cells that changed or moved lose their wires, and detailed routing
# routes those again. Nets that repair adds or changes are timed on
# placement estimates, so the slack that this session prints is an
# estimate; the final report and the sign-off read the new extraction.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_vt"}]
set eco_spef  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_vt_before"}]
# The second round repairs setup to 5 ps: on the top, sign-off read the
# worst path of the first round's final database 1.6 ps below this session's
# reading of the same wires (-0.2 ps against +1.4 ps, run record 014).
if {[info exists ::env(ECO_INPUT)]} {
    set ::env(SETUP_SLACK_MARGIN) 5
}
load_design $eco_input.odb 5_route.sdc
# Any cell change calls the global router, which needs its layers
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc slack_ps {value} {
    return [format %.1f [expr {$value * 1e12}]]
}

proc report_state {label} {
    utl::info FLW 970 "$label: setup WNS [slack_ps [sta::worst_slack_cmd max]] ps, TNS [slack_ps [sta::total_negative_slack_cmd max]] ps, hold WNS [slack_ps [sta::worst_slack_cmd min]] ps"
}


set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ---- Registers far from their clock driver (far_leaf.tcl) ----
source [file join [file dirname [info script]] far_leaf.tcl]
set rehung [far_leaf_buffers]

# ---- Free-running registers after the gated ones ----
# The tree stage balanced the free-running registers against the gated
# ones (cts_finish.tcl). Where the swap gave the clock gates their SLVT
# twins (vt_eco.tcl), the gated registers come about 20 ps earlier, and the
# lane's free-running port registers then came 53 ps after the mean (run
# record 018). In the first round, as many buffers of the free-running
# registers' delay chain as the difference holds are taken out; their nets
# are routed again. The difference is read on the extracted wires alone,
# before the placement estimates, since the estimator stops on edits made
# after it (EST-0104).
proc clock_pin_net {inst} {
    set iterm [$inst findITerm CLK]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
# The clock gate above a clock net, "" where buffers alone lead to the port,
# and the delay chain's buffers on the way
proc clock_path_of {net} {
    set chain {}
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list $inst $chain]
        }
        if {![string match BUF* $master]} {
            return [list $inst $chain]
        }
        if {[string match delaybuf* [$inst getName]]} {
            lappend chain $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $chain]
}
if {![info exists ::env(ECO_INPUT)]} {
    read_spef $::env(RESULTS_DIR)/$eco_spef.spef
    set sums {free 0.0 gated 0.0}
    set counts {free 0 gated 0}
    set chain {}
    set paths {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [set net [clock_pin_net $inst]] eq "NULL"} {
            continue
        }

        # clk_core's registers alone (cts_finish.tcl)
        if {[lsearch -exact [get_full_name [get_property [get_pins "[$inst getName]/CLK"] clocks]] clk_core] < 0} {
            continue
        }
        if {![dict exists $paths [$net getName]]} {
            dict set paths [$net getName] [clock_path_of $net]
        }
        lassign [dict get $paths [$net getName]] gate path_chain
        set group [expr {$gate eq "" ? "free" : "gated"}]
        if {$gate eq "" && [llength $path_chain] > [llength $chain]} {
            set chain $path_chain
        }
        dict set sums $group [expr {[dict get $sums $group] + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        dict incr counts $group
    }
    if {[dict get $counts free] > 0 && [dict get $counts gated] > 0 && [llength $chain] > 0} {
        set late [expr {[dict get $sums free] / [dict get $counts free] - [dict get $sums gated] / [dict get $counts gated]}]
        set buffer [lindex $chain end]
        set step [expr {[get_property [get_pins "[$buffer getName]/Y"] arrival_max_rise]
                        - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
        set remove [expr {max(0, min([llength $chain], int($late / $step + 0.5)))}]
        utl::info FLW 978 [format "free-running registers %.1f ps after the gated ones, %d of %d delay buffers of %.1f ps out" \
            $late $remove [llength $chain] $step]
        foreach buffer [lrange $chain end-[expr {$remove - 1}] end] {
            if {$remove == 0} {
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
            dict set rehung [$input getName] $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
}

# ---- Port registers away from the port registers' mean ----
# A level that sets PORT_CLOCK_BALANCE (ps) hangs its port registers that
# lie further than that from their clock's mean on a leaf of the same gate
# nearer the mean (port_clock_balance.tcl), on the extracted wires, before
# the placement estimates (EST-0104); the nets are routed again, and the
# repair below takes up the moved registers' paths.
if {[info exists ::env(PORT_CLOCK_BALANCE)]} {
    source [file join [file dirname [info script]] port_clock_balance.tcl]
    foreach net [port_clock_balance $::env(PORT_CLOCK_BALANCE) $::env(RESULTS_DIR)/$eco_spef.spef] {
        dict set rehung [$net getName] $net
    }
}

# Placement estimates first, then the extracted wires over them: every net
# is timed on its extracted wires until repair changes it, and a net that
# repair adds or changes gets a placement estimate, not no wire at all. The
# leaf buffers above come first, since the estimator stops on edits made
# between the two (EST-0104); their new nets keep the placement estimate.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$eco_spef.spef
# The port budgets count from the mean clock arrival, which 5_route.sdc
# holds as the tree stage estimated it. Read again on the extracted tree,
# as sign-off reads it: in the corner turn of this build (run record 018)
# the second round read +5.3 ps against stale references and sign-off
# -1.5 ps at an input.
set ::clock_tree_built 1
read_sdc $::env(NOE_SDC)
set_propagated_clock [all_clocks]
report_state "routed, extracted, with the leaf buffers"


repair_design_helper
report_state "after slew and capacitance repair"

# Hold first, at the margin of the tree stage; then setup by sizing alone.
# Buffering, buffer removal and cloning build each net's tree from a global
# route, which routed nets lack (RSZ-0074, RSZ-0075); where a move still
# asks for one, setup repair stops and what it did stands. A pin swap
# judges the swapped net on its placement estimate: on the corner turn it
# moved a 71 um net with 490 ps of slew to the slower input of a NOR2 and
# cost the worst path 40 ps once extracted, so there are none.
repair_timing_helper -hold
report_state "after hold repair"
if {[catch {repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap} message]} {
    utl::warn FLW 972 "setup repair stopped: $message"
}
report_state "after setup repair"

# ---- A level's own moves (ECO_MOVES_TCL) ----
# The top moves the repeaters that would route around a lane into the
# channel beside the corner turn, as its placement does. A moved cell is
# legalized with the changed ones.
if {[info exists ::env(ECO_MOVES_TCL)]} {
    source $::env(ECO_MOVES_TCL)
}

# ---- Legalization of the changed cells alone ----
# with the level's padding of legalization, as ORFS's own stages use it
set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $padding -right $padding
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set touched [$net getName] 1
        }
    }
}
dict for {name net} $rehung {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched $name 1
    }
}
utl::info FLW 971 "$changed cells new, resized or moved; [dict size $touched] nets lose their wires"
# The routed nets fill the partitions' layers close to capacity, so the
# incremental route may end over it; detailed routing resolves that.
global_route -end_incremental -allow_congestion

# ---- Routing of the touched nets ----
# The tree's non-default rule (double spacing on its upper nets) is taken
# off first: on the corner turn, detailed routing in this session finds
# about 200 spacing markers between those routed nets and the supply rails
# and fixes none of them in 64 iterations, also on a database that the
# round has not changed. The technology's own rules, which sign-off checks,
# still hold on every net.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Detailed routing can stop on a pin that has lost its access point
# (DRT-1231), also on a net that was not touched. That net loses its
# wires too, and routing starts again, at most eight times.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
for {set round 1} {1} {incr round} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    if {$round == 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        utl::error FLW 973 "detailed routing failed: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 974 "no cell for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 975 "pin $pin_name has no access point; net [$net getName] is routed again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
