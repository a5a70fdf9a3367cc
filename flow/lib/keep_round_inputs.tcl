# -----------------------------------------------------------------------------
# keep_round_inputs.tcl : keep the rounding inputs' low bits
# -----------------------------------------------------------------------------
# Sourced before the floorplan. Synthesis keeps the rounding instances as
# modules, so the low bits of their value inputs survive although revision A
# reads none of them. In the flat database they drive nothing, and the
# floorplan's dead-logic removal would take them and their registers. Every
# gate whose outputs drive nothing is made dont_touch, which keeps its fan-in;
# half to even then needs gates only.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    set outputs 0
    set loads   0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        incr loads [llength [$net getBTerms]]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                incr loads
            }
        }
    }
    if {$outputs > 0 && $loads == 0} {
        $inst setDoNotTouch 1
        lappend kept [$inst getName]
    }
}
utl::info FLW 941 "[llength $kept] unread gates kept for the rounding inputs"
