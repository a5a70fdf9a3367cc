# -----------------------------------------------------------------------------
# floorplan.tcl : lane pins, bank row and keep-outs
# -----------------------------------------------------------------------------
source $::env(NOE_ROOT)/flow/lib/layout.tcl

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set height [microns [$die dy]]

# =============================================================================
# Pins
# =============================================================================
# Every signal pin is on the west edge, which faces the corner turn. From north
# to south: kernel, switch (result and write-back bits interleaved, so that a
# bit slice crosses the corner turn straight), sequencing, and the stall loop
# at the south end, which the four orientations bring to the die centre.
set kernel [port_names kernel_data]

set switch {}
foreach result [port_names result_data] write [port_names write_data] {
    lappend switch $result $write
}
lappend switch {*}[port_names result_lane] result_valid write_valid

set sequencing [list pass_start {*}[port_names pass_index] {*}[port_names pass_shift] \
                    pass_unload_read status_busy {*}[port_names status_growth] \
                    reset_core {*}[port_names lane_index] clk_core \
                    scan_en {*}[port_names scan_in] {*}[port_names scan_out]]

set stall_loop [list stall conflict]

set groups [list $kernel $switch $sequencing $stall_loop]
set placed [llength [concat {*}$groups]]
if {$placed != [llength [all_port_names]]} {
    utl::error FLW 921 "lane pin plan holds $placed of [llength [all_port_names]] ports"
}

set margin 1.0
set gap    1.0
set pitch  [expr {($height - 2 * $margin - $gap * ([llength $groups] - 1)) / ($placed - [llength $groups])}]
set top    [expr {$height - $margin}]
foreach group $groups {
    set bottom [expr {$top - $pitch * ([llength $group] - 1)}]
    place_edge_pins west $group $top $bottom
    set top [expr {$bottom - $gap}]
}

# =============================================================================
# Banks
# =============================================================================
# The four banks stand in a row along the east edge, flush with the north
# edge, each with its pins (left edge) facing the datapath across an 8 um
# access channel. The south strip below them stays free for logic.
set channel 8.0
set banks   [instances_of fakeram_256x128]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# Sites (0.054 um) and M5 tracks (0.048 um) meet every 0.432 um, rows
# (0.27 um) and M4 tracks every 2.16 um.
set bank_pitch [expr {ceil(($bank_width + $channel) / 0.432) * 0.432}]
set east_x     [expr {floor(([microns [$core xMax]] - $bank_width) / 0.432) * 0.432}]
set y          [expr {floor(([microns [$core yMax]] - $bank_height) / 2.16) * 2.16}]

set position [llength $banks]
foreach bank $banks {
    incr position -1
    place_macro_at $bank [expr {$east_x - $position * $bank_pitch}] $y R0
}
