# -----------------------------------------------------------------------------
# cts_prepare.tcl : clock wires and bank clock pins before the tree
# -----------------------------------------------------------------------------
# The tree runs on M5, whose resistance is about a third of the platform's
# default clock wire estimate.
set_wire_rc -clock -layer M5

# ---- Banks off the tree ----
# The tree builder gives macros a tree of their own, which clocks the banks
# long before the registers that feed them. Their clock pins leave the net
# here and join the register tree's nearest leaf once it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net ne "NULL"} {
        lappend ::bank_clock_pins [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 960 "[llength $::bank_clock_pins] bank clock pins held off the tree"
