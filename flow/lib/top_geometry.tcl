# -----------------------------------------------------------------------------
# top_geometry.tcl : where the partitions stand in the top
# -----------------------------------------------------------------------------
# The corner turn is the centre column. The lanes stand at its sides, two
# north and two south, their top and bottom edges flush with its own, so its
# height is two lanes and one channel. Each lane faces the corner turn with its
# pin edge, and its south end (the stall loop) is at the die centre.

set ::partition_channel 12.0

# lane: name, quarter, orientation, side of the corner turn it faces
set ::lane_frames {
    0 {u_lane0 north MY west}
    1 {u_lane1 north R0 east}
    2 {u_lane2 south R180 west}
    3 {u_lane3 south MX east}
}

# A lane turned upside down has its M4 tracks 0.024 um off the top's grid
# (0.012 um plus a multiple of 0.048 um). Standing 0.024 um above the corner
# turn's bottom edge puts them back on it, and keeps the channel between the
# lanes under 12 um.
set ::south_lane_shift 0.024

# Height of a point of a lane's west edge (lane coordinates) in the corner
# turn's coordinates, for a lane of the given quarter
proc lane_point_in_corner_turn {quarter y lane_height corner_turn_height} {
    if {$quarter eq "north"} {
        return [expr {$corner_turn_height - $lane_height + $y}]
    }
    return [expr {$::south_lane_shift + $lane_height - $y}]
}
