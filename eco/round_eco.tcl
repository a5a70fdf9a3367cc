# -----------------------------------------------------------------------------
# round_eco.tcl : half-to-even patch on the routed lane
# -----------------------------------------------------------------------------
# Run through ORFS's run target in the revision B build folder. Reads
# 5_eco_start.odb (revision A's routed lane) with its SPEF and the edit
# list that round_patch.py wrote, and writes 5_route.odb for the finishing
# stages. ECO_SIZE_LEVELS bounds the fan-in that may be resized.
#
# A second pass (ECO_INPUT set) reads the first pass's database
# (ECO_INPUT.odb) and its own extraction (ECO_INPUT.spef, eco_extract.tcl)
# and sizes the same fan-in again, with no edit: the first pass times the
# new nets on placement estimates, and sign-off read the revision B lane
# -9.1 ps at one endpoint of a new cone that this pass had sized to +38.3 ps
# (run record 019).
source $::env(SCRIPTS_DIR)/load.tcl
set pass [expr {[info exists ::env(ECO_INPUT)] ? 2 : 1}]
if {$pass == 1} {
    set stem 5_eco_start
    load_design 5_eco_start.odb 5_eco_start.sdc
} else {
    set stem $::env(ECO_INPUT)
    load_design $stem.odb 5_route.sdc
}
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RESULTS_DIR)/round_patch_edits.tcl

# Edits made after this are routed incrementally
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# OpenDB keeps a flattened name's brackets escaped
proc find_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        utl::error FLW 930 "no net $name in the routed lane"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm $pin]
}

# A pin on a dont_touch net is joined with the mark lifted for the moment
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# =============================================================================
# Edits
# =============================================================================
set added  {}
set nets   {}
foreach entry [expr {$pass == 1 ? $eco_instances : {}}] {
    lassign $entry instance bits
    set resolved {}
    set changed_net {}
    foreach bit_entry $bits {
        lassign $bit_entry bit parent_net users drivers
        if {$bit in $eco_changed} {
            # Revision A's driver moves to a net of its own, the cut; the
            # patch drives the old net and every load that it had
            lassign [lindex $drivers 0] driver_name driver_pin
            set driver [find_iterm $driver_name $driver_pin]
            if {$driver eq "NULL"} {
                utl::error FLW 934 "no driver $driver_name/$driver_pin of $instance $bit"
            }
            set old_net [$driver getNet]
            regexp {\[(\d+)\]} $bit -> index
            set cut_net [odb::dbNet_create $block "$instance/rounded_up\\\[$index\\\]"]
            $driver disconnect
            join_net $driver $cut_net
            dict set resolved "cut $bit" $cut_net
            dict set resolved "port $bit" $old_net
            dict set nets [$old_net getName] $old_net
            dict set nets [$cut_net getName] $cut_net
            continue
        }
        # An input takes the net that revision A's own cells now read on it,
        # which may be a repair buffer's; an unread low bit takes the parent net
        set net NULL
        foreach user $users {
            set iterm [find_iterm {*}$user]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            set net [find_net $parent_net]
        }
        dict set resolved "port $bit" $net
        dict set nets [$net getName] $net
    }

    set local {}
    foreach cell $eco_cells {
        lassign $cell name master_name pins
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master "$instance/$name"]
        lappend added $inst
        foreach {pin net_word} $pins {
            lassign $net_word kind net_name
            if {$kind eq "local"} {
                if {![dict exists $local $net_name]} {
                    dict set local $net_name [odb::dbNet_create $block "$instance/$net_name"]
                }
                set net [dict get $local $net_name]
            } elseif {[dict exists $resolved "$kind $net_name"]} {
                set net [dict get $resolved "$kind $net_name"]
            } else {
                utl::error FLW 935 "$instance/$name: no net for $kind $net_name"
            }
            join_net [$inst findITerm $pin] $net
            dict set nets [$net getName] $net
        }
    }
}
if {$pass == 1} {
    global_connect
    utl::info FLW 936 "[llength $added] cells added for [llength $eco_instances] rounding instances"
} else {
    # The first pass's cells, by the names that it gave them
    foreach entry $eco_instances {
        foreach cell $eco_cells {
            set inst [$block findInst "[lindex $entry 0]/[lindex $cell 0]"]
            if {$inst eq "NULL"} {
                utl::error FLW 998 "no cell [lindex $entry 0]/[lindex $cell 0] of the first pass"
            }
            lappend added $inst
        }
    }
    utl::info FLW 936 "second pass on the first pass's extraction: [llength $added] cells of the patch"
}

# =============================================================================
# Placement of the new cells
# =============================================================================
# Each new cell starts at the centre of the placed pins on its nets, then
# legalization moves it into the free sites left around the rounding
# instances; every other cell is locked.
proc placed_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

# New cells fed only by new cells take their place in a second round
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set centre [placed_centre $inst]
        if {$centre ne {}} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}

# Cells of revision A that keep their size and place are locked while the
# others are legalized, and unlocked again after
proc legalize {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize

# =============================================================================
# Sizing on the new cones' fan-in
# =============================================================================
# The low bits that the patch reads drove nothing in revision A, so their
# logic was never timed. In the first trial, without this step, a select
# net on three BUFx2 with 130 to 145 ps of slew left a new cone 47.3 ps
# short at SS. The combinational fan-in of the new cells, up to the
# registers, may be resized; every other cell, the registers and the clock
# tree are dont_touch meanwhile. Nets that the ECO changed are timed on
# placement estimates, the rest on revision A's extraction. Before sizing
# they read that cone at -7.8 ps, so sizing works to a margin,
# ECO_SIZE_MARGIN ps.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$stem.spef

set sizable {}
set frontier {}
foreach inst $added {
    dict set sizable [$inst getName] $inst
    lappend frontier $inst
}
set levels [expr {[info exists ::env(ECO_SIZE_LEVELS)] ? $::env(ECO_SIZE_LEVELS) : 8}]
for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[dict exists $sizable [$source getName]] || [$master isBlock] || [$master isSequential]
                || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                continue
            }
            dict set sizable [$source getName] $source
            lappend next $source
        }
    }
    set frontier $next
}

set touch_before {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set touch_before [$inst getName] 1
    } elseif {![dict exists $sizable [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
utl::info FLW 945 "[dict size $sizable] cells may be resized on the new cones' fan-in"

# Worst setup slack at SS through the changed outputs
proc cone_slack {} {
    set worst {}
    foreach entry $::eco_instances {
        foreach bit_entry [lindex $entry 1] {
            lassign $bit_entry bit parent_net
            if {$bit ni $::eco_changed} {
                continue
            }
            set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 \
                           -through [get_nets [string map {[ \\[ ] \\]} $parent_net]]]
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return [format %.1f $worst]
}

utl::info FLW 947 "before sizing: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, through the new cones [cone_slack] ps at SS"
set margin [expr {[info exists ::env(ECO_SIZE_MARGIN)] ? $::env(ECO_SIZE_MARGIN) : 0}]
if {[catch {repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap} message]} {
    utl::warn FLW 946 "sizing stopped: $message"
}
utl::info FLW 948 "after sizing: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, through the new cones [cone_slack] ps at SS"
foreach inst [$block getInsts] {
    if {![dict exists $touch_before [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
legalize

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
}
if {$pass == 1} {
    utl::info FLW 937 "[llength $added] cells added, $resized cells of revision A resized, $moved moved"
} else {
    utl::info FLW 937 "second pass: $resized cells resized, $moved moved"
}

# =============================================================================
# Routing of the changed nets
# =============================================================================
# Every net that gained or lost a pin, or whose cells changed or moved,
# loses its wires; detailed routing routes them again
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 938 "[dict size $nets] nets to route"
global_route -end_incremental -allow_congestion

# Detailed routing can stop on a pin that has lost its access point
# (DRT-1231), also on a net that was not touched. That net loses its
# wires too, and routing starts again, at most eight times.
set route_args [list -output_drc $::env(REPORTS_DIR)/[expr {$pass == 1 ? "5_eco" : "5_eco2"}]_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
for {set round 1} {1} {incr round} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    if {$round == 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        utl::error FLW 987 "detailed routing failed: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        utl::error FLW 988 "no cell for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 939 "pin $pin_name has no access point; net [$net getName] is routed again"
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
