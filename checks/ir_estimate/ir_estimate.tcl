# -----------------------------------------------------------------------------
# ir_estimate.tcl : static IR drop and SLVT share of a level
# -----------------------------------------------------------------------------
# Run by run.py from the project root, which passes every setting in the
# environment. Figures go to IR_OUT/figures.txt as "NAME VALUE" lines.
set out     $::env(IR_OUT)
set figures [open $out/figures.txt w]

proc figure {name value} {
    puts $::figures "$name $value"
    flush $::figures
    puts "figure $name $value"
}

# =============================================================================
# Libraries
# =============================================================================
# The platform's typical NLDM list for each threshold voltage of the level
if {$::env(IR_MODE) eq "full"} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt $::env(IR_VT) {
        foreach pattern {AO_%sVT_TT_nldm_211120.lib.gz     INVBUF_%sVT_TT_nldm_220122.lib.gz
                         OA_%sVT_TT_nldm_211120.lib.gz     SEQ_%sVT_TT_nldm_220123.lib
                         SIMPLE_%sVT_TT_nldm_211120.lib.gz} {
            read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt]
        }
    }
    read_liberty $::env(IR_BANK_LIB)
}

read_db $::env(IR_DB)
set block [ord::get_db_block]

# =============================================================================
# Planted faults
# =============================================================================
# Negative runs only: every LVT cell becomes its SLVT twin in memory
if {$::env(IR_PLANT) eq "slvt"} {
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
            set master [$db findMaster $twin]
            if {$master ne "NULL"} {
                $inst swapMaster $master
            }
        }
    }
}

# =============================================================================
# SLVT share
# =============================================================================
# Standard cells are the instances of CORE masters, tie cells included.
# Taps, end caps, fillers, decaps and macros are left out.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
figure standard_cells $cells
figure slvt_cells     $slvt

if {$::env(IR_MODE) ne "full"} {
    close $figures
    exit
}

# =============================================================================
# Supply connections
# =============================================================================
# Cells that repair added after the grid was built have open supply pins
# until global_connect runs again, and PDNSim skips them without a word.
# global_connect also skips do-not-touch cells (the rounding instances), so
# the mark is lifted around it in memory.
if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

set open_pins  0
set fed_insts  0
foreach inst [$block getInsts] {
    set supplied 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set supplied 1
        if {[$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
    incr fed_insts $supplied
}
figure open_supply_pins   $open_pins
figure supplied_instances $fed_insts

# =============================================================================
# Cell power
# =============================================================================
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
# Propagated from the inputs, the activity grows through every XOR tree
# (about 19 transitions per cycle in the lane's multipliers), so by default
# every net but the clocks gets the same figure instead.
set_power_activity -$::env(IR_ACTIVITY_SCOPE) -activity $::env(IR_ACTIVITY)

report_power
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
figure cell_power_w [lindex $power 3]
figure sequential_power_w    [lindex $power 7]
figure combinational_power_w [lindex $power 11]
figure clock_power_w         [lindex $power 15]

set unmapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
        incr unmapped
    }
}
figure cells_without_liberty $unmapped

# =============================================================================
# Bank power
# =============================================================================
# In this build set_pdnsim_inst_power adds to the Liberty power of the
# instance instead of replacing it. The bank view read here has its power
# groups removed, so that a bank draws the fixed figure plus the switching
# of its output nets.
set bank_power [expr {$::env(IR_BANK_MW) / 1000.0}]
set banks 0
set bank_internal 0.0
set bank_switching 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(IR_BANK)} {
        continue
    }
    incr banks
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
    set bank_internal  [expr {$bank_internal + $internal + $leakage}]
    set bank_switching [expr {$bank_switching + $switching}]
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_power
}
figure banks $banks
figure bank_power_w [expr {$banks * $bank_power}]
figure bank_internal_power_w  $bank_internal
figure bank_switching_power_w $bank_switching

# =============================================================================
# Static IR drop
# =============================================================================
# The sources are the nets' block pins, the M6 straps of the partition grid
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net \
        -voltage_file $out/[string tolower $net]_voltage.csv \
        -error_file   $out/[string tolower $net]_error.rpt
}

figure done 1
close $figures
