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
