# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the whole engine in sta
# -----------------------------------------------------------------------------
# Run by run_flat_timing.py, which passes every setting as NOE_* variables
# in the environment and parses the files written to NOE_OUTPUT.

proc setting {name} {
    if {![info exists ::env(NOE_$name)]} { error "NOE_$name is not set" }
    return $::env(NOE_$name)
}

proc write_report {file script} {
    sta::redirect_file_begin $file
    set failed [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    if {$failed} { error $message }
}

set output [setting OUTPUT]
set mode   [setting MODE]
set clocks [setting CLOCKS]

# =============================================================================
# Libraries and netlists
# =============================================================================
foreach library [setting LIBERTY] {
    read_liberty $library
}

foreach netlist [setting NETLISTS] {
    read_verilog $netlist
}
link_design -no_black_boxes noe_top

set partitions {
    u_lane0       noe_lane
    u_lane1       noe_lane
    u_lane2       noe_lane
    u_lane3       noe_lane
    u_corner_turn noe_corner_turn
}
foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} { error "$instance is not in noe_top" }
    if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
        error "$instance is not linked to the netlist of $module"
    }
}

# =============================================================================
# Parasitics
# =============================================================================
# The top's file comes first with the path "-", then one file per partition
# instance.
set parasitics [setting PARASITICS]
foreach {path file} $parasitics {
    if {$path eq "-"} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
}

# Drivers without parasitics
# A driver whose net has no load has no wire to extract (the kept inputs of
# the rounding instances), so it is counted apart. Every other one, or a name
# that can't be found again, is listed for the report. Drivers with part of
# their loads annotated come in a second list, each followed by those loads.
if {[llength $parasitics]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]

    set counts [dict create unannotated {} partly {} unloaded 0]
    set missing {}
    set section ""
    foreach line [split $listing \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            dict set counts unannotated $count
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            dict set counts partly $count
            set section partly
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partly"} {
            lappend missing $name
        } elseif {[regexp {^  (\S+)$} $line] && $section eq "partly"} {
            continue
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
            set driver [get_pins -quiet $name]
            if {$driver ne ""} {
                set net [get_nets -quiet -of_objects $driver]
            } else {
                set net [get_nets -quiet $name]
            }
            if {$net eq ""} {
                lappend missing $name
                continue
            }
            # An output pin on no net (the clock tree's dummy loads) drives
            # nothing; sta gives its net as NULL
            if {$net eq "NULL"} {
                dict incr counts unloaded
                continue
            }
            set loads [llength [get_pins -quiet -of_objects $net]]
            incr loads [llength [get_ports -quiet -of_objects $net]]
            if {$loads > 1} {
                lappend missing $name
            } else {
                dict incr counts unloaded
            }
        } elseif {[string trim $line] ne ""} {
            error "report_parasitic_annotation: unparsed line '$line'"
        }
    }

    set handle [open $output/annotation.txt w]
    dict for {key count} $counts {
        if {$count eq ""} { error "report_parasitic_annotation gave no $key count" }
        puts $handle "drivers $key $count"
    }
    foreach name $missing {
        puts $handle "missing $name"
    }
    close $handle
}

# =============================================================================
# Port budget reference
# =============================================================================
# The top's port budgets count from the mean clock arrival at the top's own
# registers, which is what its sign-off reads with the partitions as views
# and what the integration notes give the chip. Flat, the partitions'
# registers would count too, and the reference moves by tens of ps. The
# top's SDC calls this in place of at_mean_arrival when NOE_FLAT is set: the
# register of the top itself whose arrival, midway between early and late,
# lies nearest the mean of those registers.
proc noe_flat_reference {clock} {
    global partitions
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]

    # Held at 1 while the shift SDC is read, scan_en makes sta block the
    # clock gates, whose registers then have no arrival. Sign-off clocks
    # them in shift mode (its reference there is a gated register), so
    # scan_en is freed while the arrivals are read.
    set scan_enable [get_ports scan_en]
    if {$::mode eq "shift"} {
        unset_case_analysis $scan_enable
    }
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set inside 0
        foreach {instance module} $partitions {
            if {[string match "$instance/*" $name]} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "noe_flat_reference: $name gives the arrivals '$early' and '$late'"
        }

        if {abs($early) > 1e9 || abs($late) > 1e9} {
            error "noe_flat_reference: $name has no $clock arrival"
        }
        lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
    }
    if {$::mode eq "shift"} {
        set_case_analysis 1 $scan_enable
    }
    if {![llength $arrivals]} {
        error "noe_flat_reference: no register of the top's own cells on $clock"
    }
    set total 0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set nearest ""
    foreach entry [lsort -index 0 $arrivals] {
        lassign $entry name arrival
        if {$nearest eq "" || abs($arrival - $mean) < $distance} {
            set nearest  $name
            set distance [expr {abs($arrival - $mean)}]
        }
    }
    set handle [open [setting OUTPUT]/reference_$clock.txt w]
    puts $handle [format "reference %s %s %d %.2f %.2f" $clock $nearest [llength $arrivals] $mean $distance]
    close $handle
    return [list -clock $clock -reference_pin [get_pins $nearest]]
}

# =============================================================================
# Constraints
# =============================================================================
# The port budgets measure the built tree only when the clock tree is marked
# as built before the SDC is read.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
cd [setting ROOT]
# The top's SDC raises the hold uncertainty at the partitions' clock pins
# for their views' checks, which lack the derates (noe_partition_views.sdc);
# here the partitions are their own cells, so NOE_FLAT leaves that out.
set ::env(NOE_FLAT) 1
source [setting SDC]
source constraints/noe_banks.sdc

# ---- Scan enable in shift ----
# Held at 1, scan_en makes sta disable the CLK to GCLK arc of ICGx1_ASAP7_75t_R,
# which leaves every register behind a clock gate without a clock. It is freed
# here, so those registers are timed on D and SI at the shift period. As a
# static mode pin it starts at 0 ps on clk_core and must reach every scan flop
# and clock gate within one shift period (the shift SDC's clk_core period),
# without a hold check: the tester changes it between shift and capture with
# the shift clock at 100 MHz (specification, section 9.1), and the flow leaves
# its setup untimed in the functional mode.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk_core [get_ports scan_en]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# ---- Reset ports ----
# sta times the SDC's bound on the reset ports from an unclocked start, but
# check_setup still counts the synchronizers' first stages as unconstrained.
# A zero input delay on each port's own clock makes those paths clocked and
# leaves the bound as it is.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Setup and hold of the whole design
# =============================================================================
write_report $output/summary.txt {
    report_worst_slack -max -digits 2
    report_tns -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -min -digits 2
}
write_report $output/unconstrained.txt {
    check_setup -verbose -unconstrained_endpoints
}
write_report $output/worst_paths.txt {
    report_checks -path_delay max -format full_clock_expanded -digits 2
    report_checks -path_delay min -format full_clock_expanded -digits 2
}

# =============================================================================
# Clock insertion by level
# =============================================================================
# Arrival of clk_core at every register clock pin, by the partition instance
# that holds the register or the top's own cells
proc write_insertion {file} {
    global partitions
    set insertion [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
            continue
        }
        set name [get_full_name $pin]
        set level top
        foreach {instance module} $partitions {
            if {[string match "$instance/*" $name]} {
                set level $instance
            }
        }
        dict lappend insertion $level [get_property $pin arrival_max_rise]
    }
    set handle [open $file w]
    dict for {level arrivals} $insertion {
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        puts $handle [format "insertion %s %d %.2f %.2f %.2f" $level [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $handle
}
if {$clocks eq "propagated"} {
    write_insertion $output/clock_insertion.txt
}

# =============================================================================
# Stall loop
# =============================================================================
# From each lane's flag register through its conflict pin, the corner turn's
# OR and one lane's stall pin to every gate enable and register behind it.
proc flag_registers {lane} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match "$lane/conflict*" [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "no flag register matches $lane/conflict*" }
    return $found
}

proc report_stall_loop {folder} {
    file mkdir $folder
    for {set sender 0} {$sender < 4} {incr sender} {
        set flags [flag_registers u_lane$sender]
        for {set receiver 0} {$receiver < 4} {incr receiver} {
            report_checks -path_delay max \
                -from $flags \
                -through [get_pins u_lane$sender/conflict] \
                -through [get_pins "u_corner_turn/lane_conflict\[$sender\]"] \
                -through [get_pins "u_corner_turn/lane_stall\[$receiver\]"] \
                -through [get_pins u_lane$receiver/stall] \
                -group_path_count 5000 -endpoint_path_count 1 \
                -format json > $folder/lane${sender}_lane${receiver}.json
        }
    }
}

if {[setting STALL_LOOP]} {
    report_stall_loop $output/stall_loop/derated

    # The budget carries OCV in a row of its own, so the segments are
    # measured again without the derates.
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $side $kind 1.0
        }
    }
    report_stall_loop $output/stall_loop/nominal
    # The partitions' port budgets count from their mean register clock
    # arrival, so the segments are judged against the nominal means
    if {$clocks eq "propagated"} {
        write_insertion $output/stall_loop/clock_insertion_nominal.txt
    }
}

# =============================================================================
# Hold across partitions
# =============================================================================
# Worst hold paths by the owner of their start and end: a partition instance
# or the top's own cells and ports.
proc cells_of {owners} {
    set found {}
    foreach owner $owners {
        if {$owner eq "top"} {
            foreach cell [get_cells *] {
                if {![get_property $cell is_hierarchical]} { lappend found $cell }
            }
        } else {
            lappend found {*}[get_cells $owner/*]
        }
    }
    return $found
}

proc report_crossing {file from_owners to_owners} {
    set from [cells_of $from_owners]
    set to   [cells_of $to_owners]
    if {"top" in $from_owners} { lappend from {*}[all_inputs -no_clocks] }
    if {"top" in $to_owners}   { lappend to {*}[all_outputs] }
    report_checks -path_delay min -from $from -to $to \
        -group_path_count 5 -endpoint_path_count 1 -format json > $file
}

if {[setting CROSSINGS]} {
    set folder $output/crossings
    file mkdir $folder
    set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

    report_crossing $folder/lane_corner_turn.json $lanes         u_corner_turn
    report_crossing $folder/corner_turn_lane.json u_corner_turn  $lanes
    report_crossing $folder/lane_top.json         $lanes         top
    report_crossing $folder/top_lane.json         top            $lanes
    report_crossing $folder/corner_turn_top.json  u_corner_turn  top
    report_crossing $folder/top_corner_turn.json  top            u_corner_turn
    foreach lane $lanes {
        set others [lsearch -all -inline -not -exact $lanes $lane]
        report_crossing $folder/lane_lane_$lane.json $lane $others
    }
}

set marker [open $output/complete w]
puts $marker "$mode [setting CORNER]"
close $marker
