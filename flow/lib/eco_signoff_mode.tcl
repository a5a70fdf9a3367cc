# -----------------------------------------------------------------------------
# eco_signoff_mode.tcl : a repair round in the functional mode as sign-off reads it
# -----------------------------------------------------------------------------
# Run through ORFS's run target like eco_repair.tcl, after the level's other
# rounds. The flow reads each level's functional SDC with NOE_FLOW set, which
# leaves scan_en free and the scan ports' setup to the shift mode, so that
# hold repair sees the shift paths. Sign-off times the scan ports in the
# functional mode at the registered-crossing budget, with scan_en at 0: on
# the corner turn of run record 019 it read -2.7 ps at scan_out[7], a path
# that no round saw. This round reads the SDC without NOE_FLOW, and takes
# the flow's setup false paths on the scan ports out of the database's own
# SDC (5_route.sdc, which the round writes again); otherwise it is
# eco_repair.tcl, on the previous round's database and extraction
# (ECO_INPUT).
unset -nocomplain ::env(NOE_FLOW)
set sdc_path $::env(RESULTS_DIR)/5_route.sdc
set handle [open $sdc_path]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set removed 0
foreach command [split $text "\n"] {
    if {[regexp {^set_false_path -setup} $command] && [string match "*scan_*" $command]} {
        incr removed
        continue
    }
    lappend kept $command
}
if {$removed == 0} {
    utl::error FLW 962 "no setup false path on the scan ports in $sdc_path"
}
set handle [open $sdc_path w]
puts -nonewline $handle [join $kept "\n"]
close $handle
utl::info FLW 962 "$removed setup false paths on the scan ports taken out of 5_route.sdc"
source $::env(NOE_ROOT)/flow/lib/eco_repair.tcl
