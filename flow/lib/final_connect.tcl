# -----------------------------------------------------------------------------
# final_connect.tcl : supply pins of every cell before the final database
# -----------------------------------------------------------------------------
# global_connect skips cells marked dont_touch (the rounding instances' kept
# input buffers), which left their supply pins open; the mark is lifted for
# the connection only.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
utl::info FLW 991 "supply pins connected, [llength $held] dont_touch cells included"

# ---- Top supply layers ----
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021) where the top has straps there. They get the
# extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
