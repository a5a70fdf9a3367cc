# -----------------------------------------------------------------------------
# ir_top.tcl : static IR drop of the top's grid at the partitions' M6 pins
# -----------------------------------------------------------------------------
# Run by run.py from the project root, which passes every setting in the
# environment:
#   IR_DB       routed top database
#   IR_OUT      output folder (figures.txt, NET_voltage.csv, sinks.tsv)
#   IR_POWER    tab-separated instance power of the top's cells (W)
#   IR_BLOCKS   "instance watts ..." for the partitions
#   IR_SOURCES  "NET layer x y ..." feed points in um
#   IR_SUPPLY_V supply voltage
#   IR_STAGE    build, then solve
#
# Wire resistances are the platform's setRC.tcl for M1 to M7 and the kit's
# sheet resistance for M8 and M9, as sign-off's drop analysis takes them.
# The partitions draw their current through the M7-to-M6 vias that land on
# their M6 supply pins: each such via gets a sink cell of its own, which
# draws an equal share of its partition's power. The top's own cells draw
# their own power. Figures go to IR_OUT/figures.txt as "NAME VALUE" lines.
set out     $::env(IR_OUT)
set figures [open $out/figures.txt [expr {$::env(IR_STAGE) eq "build" ? "w" : "a"}]]

proc figure {name value} {
    puts $::figures "$name $value"
    flush $::figures
    puts "figure $name $value"
}

if {$::env(IR_STAGE) eq "build"} {
# =============================================================================
# Stage 1: sinks and feed points, written to IR_OUT/ir_top.odb
# =============================================================================
# The timer learns of new masters only when a database is read, so the
# solver runs in a second session on the written database.
read_db $::env(IR_DB)
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]


# =============================================================================
# Sink cells
# =============================================================================
# One master for each supply: a 0.288 um square pin on M6, the width of the
# partitions' straps
set m6   [$tech findLayer M6]
set side [expr {round(0.288 * $dbu)}]
set lib  [odb::dbLib_create $db noe_ir_sinks $tech]
foreach {net_name type} {VDD POWER VSS GROUND} {
    set master [odb::dbMaster_create $lib noe_ir_sink_$net_name]
    $master setType BLOCK
    $master setWidth  $side
    $master setHeight $side
    set mterm [odb::dbMTerm_create $master $net_name INOUT $type]
    set mpin  [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin $m6 0 0 $side $side
    $master setFrozen
}

set partitions {}
foreach {name watts} $::env(IR_BLOCKS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 956 "no partition instance $name"
    }
    dict set partitions $name [list $inst $watts]
}

set sink_file  [open $out/sinks.tsv w]
set power_file [open $out/sink_power.tsv w]
puts $sink_file "net\tpartition\tsinks\twatts_each"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set master [$db findMaster noe_ir_sink_$net_name]
    dict for {name entry} $partitions {
        lassign $entry inst watts
        set box [$inst getBBox]
        set places {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6"} {
                    continue
                }
                lassign [$sbox getViaXY] x y
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    lappend places [list $x $y]
                }
            }
        }
        if {[llength $places] == 0} {
            utl::error FLW 957 "no M6 via of $net_name over $name"
        }
        set share [expr {$watts / [llength $places]}]
        set index 0
        foreach place $places {
            lassign $place x y
            set sink [odb::dbInst_create $block $master "noe_ir_sink_${net_name}_${name}_[incr index]"]
            $sink setLocation [expr {$x - $side / 2}] [expr {$y - $side / 2}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            puts $power_file "[$sink getName]\t$share"
        }
        puts $sink_file "$net_name\t$name\t[llength $places]\t$share"
        figure sinks_${net_name}_$name [llength $places]
    }
}
close $sink_file
close $power_file

# =============================================================================
# Feed points
# =============================================================================
# The nets' block pins become plain wires, and the feed points become the
# pins, so that the solver feeds each net at its bumps alone.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach {source_net layer x y} $::env(IR_SOURCES) {
        if {$source_net ne $net_name} {
            continue
        }
        # A feed point stands for 1.6 um of a pad, across the strap
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        set dx [expr {round(0.4 * $dbu)}]
        set dy [expr {round(0.8 * $dbu)}]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $dx}] [expr {$cy - $dy}] [expr {$cx + $dx}] [expr {$cy + $dy}]
        incr count
    }
    $bpin setPlacementStatus FIRM
    figure feed_points_$net_name $count
}

write_db $out/ir_top.odb
figure built 1
close $figures
exit
}

# =============================================================================
# Stage 2: the solver on the written database
# =============================================================================
read_db $out/ir_top.odb
set block [ord::get_db_block]
set partitions {}
foreach {name watts} $::env(IR_BLOCKS) {
    dict set partitions $name $watts
}
# The bank's Liberty alone is read, for the command units: the top has no
# bank, so no cell has a Liberty view and each draws only the power given
# to it here.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/lib/final_connect.tcl

# M8 and M9 at 0.401 ohm a square, the kit's figure that sign-off's drop
# analysis takes (10.0 ohm/um at their 0.040 um width). The extraction rules'
# figures that the final report uses are 11% to 16% lower.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

set handle [open $out/sink_power.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name watts
    set_pdnsim_inst_power -inst $name -power $watts
}
close $handle

# =============================================================================
# Top cells
# =============================================================================
set handle [open $::env(IR_POWER)]
gets $handle header
set columns [split $header "\t"]
set name_column  [lsearch $columns instance]
set total_column [lsearch $columns total_w]
if {$name_column < 0 || $total_column < 0} {
    utl::error FLW 958 "instance power file has no instance or total_w column"
}
set powered 0
set top_watts 0.0
set missing 0
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    set name  [lindex $fields $name_column]
    set watts [lindex $fields $total_column]
    if {[dict exists $partitions $name] || $watts == 0} {
        continue
    }
    # The database keeps a backslash before each bracket of a name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set top_watts [expr {$top_watts + $watts}]
    incr powered
}
close $handle
figure powered_cells $powered
figure unknown_cells $missing
figure top_cell_power_w $top_watts

# =============================================================================
# Static drop
# =============================================================================
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/[string tolower $net]_voltage.csv \
        -error_file $out/[string tolower $net]_error.rpt
}
figure done 1
close $figures
