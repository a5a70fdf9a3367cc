# -----------------------------------------------------------------------------
# floorplan.tcl : partitions, pins and M7 blockages of the top
# -----------------------------------------------------------------------------
source $::env(NOE_ROOT)/flow/lib/layout.tcl
source $::env(NOE_ROOT)/flow/lib/top_geometry.tcl

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

# =============================================================================
# Partitions
# =============================================================================
# The corner turn is the centre column over the top's strip; each lane faces
# it across a channel, in the orientation that brings its pin edge to the
# corner turn and its stall loop pins to the die centre.
# The strip carries both streams from the south edge to the corner turn and
# the stream buffer. At 16.32 um its horizontal layers ended global routing
# one or two tracks over capacity (run record 011), and four nets found no way
# past the corner turn but over it. 27.456 um (a multiple of the M4 and M6
# pitches, like the old height) gives it 68% more tracks and makes the die 2:1.
set margin 2.16
set strip  27.456

set lane_master        [[ord::get_db] findMaster noe_lane]
set corner_turn_master [[ord::get_db] findMaster noe_corner_turn]
set lane_width         [microns [$lane_master getWidth]]
set lane_height        [microns [$lane_master getHeight]]
set corner_turn_width  [microns [$corner_turn_master getWidth]]
set corner_turn_height [microns [$corner_turn_master getHeight]]

if {abs($corner_turn_height - 2 * $lane_height - $::partition_channel) > 0.001} {
    utl::error FLW 919 "corner turn is $corner_turn_height um high, two lanes and a channel need [expr {2 * $lane_height + $::partition_channel}] um"
}
set needed [expr {2 * $margin + 2 * $lane_width + 2 * $::partition_channel + $corner_turn_width}]
if {abs($width - $needed) > 0.001} {
    utl::error FLW 920 "die is $width um wide, the partitions need $needed um"
}

set corner_turn_x [expr {$margin + $lane_width + $::partition_channel}]
place_macro_at [$block findInst u_corner_turn] $corner_turn_x $strip R0

dict for {lane frame} $::lane_frames {
    lassign $frame name quarter orientation side
    set x [expr {$side eq "west" ? $margin : $corner_turn_x + $corner_turn_width + $::partition_channel}]
    set y [expr {$quarter eq "north" ? $strip + $corner_turn_height - $lane_height : $strip + $::south_lane_shift}]
    place_macro_at [$block findInst $name] $x $y $orientation
}

# =============================================================================
# Pins
# =============================================================================
# Streams on the south edge under the corner turn, input and output bits
# interleaved; the register ring, clocks, resets and test pins on the west
# edge beside the strip.
# The handshake and side-band pins stand in the middle of the data bits, next
# to the stream buffers' control. At the east end of the span, m_axis_tready
# crossed 190 um of the strip to the buffer's gate enables and counters, 200
# ps of repeaters in the top's sign-off paths (run record 013).
set data {}
foreach input [port_names s_axis_tdata] output [port_names m_axis_tdata] {
    lappend data $input $output
}
set half   [expr {[llength $data] / 2}]
set stream [concat [lrange $data 0 [expr {$half - 1}]] \
                   s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready \
                   m_axis_tvalid m_axis_tlast {*}[port_names m_axis_tuser] m_axis_tready \
                   [lrange $data $half end]]
set stream_centre [expr {$corner_turn_x + $corner_turn_width / 2}]
set stream_span   [expr {0.56 * [llength $stream]}]
place_edge_pins south $stream [expr {$stream_centre - $stream_span / 2}] [expr {$stream_centre + $stream_span / 2}]

set west [list clk_core clk_ring rst_core_n rst_ring_n test_mode scan_en \
              {*}[port_names ring_in_data] ring_in_valid ring_in_ready \
              {*}[port_names ring_out_data] ring_out_valid ring_out_ready \
              {*}[port_names scan_in] {*}[port_names scan_out]]
place_edge_pins west $west 1.5 [expr {1.5 + 0.144 * ([llength $west] - 1)}]

if {[llength $stream] + [llength $west] != [llength [all_port_names]]} {
    utl::error FLW 922 "top pin plan holds [expr {[llength $stream] + [llength $west]}] of [llength [all_port_names]] ports"
}

# =============================================================================
# M7 reserved for the chip's bus
# =============================================================================
# A third of the M7 tracks is left to the chip's HBM bus: a 1.024 um blockage
# (16 tracks) in every 3.072 um (48 tracks) across the whole die. The top's M7
# supply straps stand in the free part of the period.
set m7 [[ord::get_db_tech] findLayer M7]
set period  3.072
set blocked 1.024
for {set x 0.0} {$x + $blocked <= $width} {set x [expr {$x + $period}]} {
    odb::dbObstruction_create $block $m7 [dbu $x] [$die yMin] [dbu [expr {$x + $blocked}]] [$die yMax]
}
