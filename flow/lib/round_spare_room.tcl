# -----------------------------------------------------------------------------
# round_spare_room.tcl : free sites around the rounding instances
# -----------------------------------------------------------------------------
# Sourced before each legalization of the lane. The half-to-even change adds
# about a hundred gates inside the eight rounding instances of the routed
# lane; a free site on each side of each of their cells keeps room for them
# beside the logic that they change.
set_placement_padding -instances [get_cells u_round*/*] -left 1 -right 1
