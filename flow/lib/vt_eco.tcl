# -----------------------------------------------------------------------------
# vt_eco.tcl : threshold-voltage swap on the routed database
# -----------------------------------------------------------------------------
# Run through ORFS's run target after detailed routing. Setup repair on the
# extracted wires by swapping cells of failing paths for their SLVT twins
# alone: the flavours of a cell share its footprint and pin shapes, so every
# cell keeps its place and every wire its route, and only the GDS changes.
# Buffering and sizing would need placement and routing again.
#
# The resizer's own swap crashes in this session (its move calls the global
# router, which has no routes here), so the swap is done here: every LVT or
# RVT cell on the worst path of each failing endpoint at the slow corner takes
# its SLVT twin, round after round. Clock tree cells and hold buffers are left
# alone, except a clock gate at the end of a failing path: its enable's setup
# time is on that path (64 ps in RVT at SS against 37 in SLVT, at the lane's
# slews), and the stall reaches the gates' enables (run record 016). A swap
# that makes a hold path fail at the fast corner is undone.
#
# Extraction drops the router's patches from the database, so this session
# writes only the list of swaps (5_vt_swaps.txt), and vt_apply.tcl makes them
# on the routed database as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc read_extracted {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
    # The port budgets from the mean clock arrival on the extracted tree, as
    # sign-off reads them (eco_repair.tcl)
    set ::clock_tree_built 1
    read_sdc $::env(NOE_SDC)
    set_propagated_clock [all_clocks]
}

proc slack_ps {value} {
    return [format %.1f [expr {$value * 1e12}]]
}

proc report_state {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set tns   [sta::total_negative_slack_cmd max]
    utl::info FLW 990 "$label: setup WNS [slack_ps $setup] ps, TNS [slack_ps $tns] ps, hold WNS [slack_ps $hold] ps"
    return [list $setup $hold]
}

proc flavour_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# The SLVT twin of a cell that may be swapped, or "" for one that may not
proc swap_target {inst {endpoint 0}} {
    set name [$inst getName]
    if {[string match hold* $name]} {
        return ""
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        return ""
    }
    if {$endpoint && [string match ICG* $base]} {
        return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# The cell of a path pin, or NULL for a port
proc db_instance_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [catch {sta::sta_to_db_inst $cell} inst]} {
        return "NULL"
    }
    return $inst
}

read_extracted 5_route_vt_before
lassign [report_state "before the swap"] setup_before hold_before
set flavours_before [flavour_counts]

set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# =============================================================================
# Rounds of swaps
# =============================================================================
set swapped {}
set rounds  [expr {[info exists ::env(NOE_VT_ROUNDS)] ? $::env(NOE_VT_ROUNDS) : 8}]
for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} {
        break
    }
    set this_round 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [db_instance_of $pin]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
                continue
            }
            set twin [swap_target $inst [string match */ENA [get_full_name $pin]]]
            if {$twin eq ""} {
                continue
            }
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
            incr this_round
        }
    }
    report_state "round $round, [llength $ends] failing endpoints, $this_round cells swapped"
    if {$this_round == 0} {
        break
    }
}

# =============================================================================
# Every clock gate with the one whose enable needed it
# =============================================================================
# A gate's SLVT twin clocks its registers about 20 ps earlier at SS. Where
# one gate takes it, every gate of the level does, so that the gated
# registers stay balanced among themselves; the repair after the swap
# (eco_repair.tcl) brings the free-running registers after them.
set gates_swapped 0
foreach inst [$block getInsts] {
    if {[dict exists $swapped [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set gates_swapped 1
        break
    }
}
if {$gates_swapped} {
    set gates 0
    foreach inst [$block getInsts] {
        if {[dict exists $swapped [$inst getName]]
            || ![regexp {^(ICG.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
            continue
        }
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        incr gates
    }
    report_state "$gates more clock gates swapped with the others"
}

# =============================================================================
# Hold
# =============================================================================
# A swapped cell on the worst path of a failing hold endpoint goes back to
# its own flavour.
set undone 0
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
    foreach pin [[$end path] pins] {
        set inst [db_instance_of $pin]
        if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
            $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
            dict unset swapped [$inst getName]
            incr undone
        }
    }
}
lassign [report_state "after [dict size $swapped] swaps, $undone undone for hold"] setup_after hold_after

# =============================================================================
# Result
# =============================================================================
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $places]} {
    utl::error FLW 989 "the swap added or moved $moved cells; the routed layout no longer holds"
}
utl::info FLW 992 "cells by flavour before: $flavours_before; after: [flavour_counts]"

set handle [open $::env(REPORTS_DIR)/5_vt_eco.txt w]
puts $handle "VT swap on extracted wires (vt_eco.tcl)"
puts $handle "setup WNS before [slack_ps $setup_before] ps, after [slack_ps $setup_after] ps"
puts $handle "hold WNS before [slack_ps $hold_before] ps, after [slack_ps $hold_after] ps"
puts $handle "cells swapped [dict size $swapped], undone for hold $undone"
puts $handle "cells by flavour before: $flavours_before; after: [flavour_counts]"
close $handle

set handle [open $::env(RESULTS_DIR)/5_vt_swaps.txt w]
dict for {name master} $swapped {
    puts $handle [list $name $master [[[$block findInst $name] getMaster] getName]]
}
close $handle
