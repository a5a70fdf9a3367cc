# -----------------------------------------------------------------------------
# write_netlist.tcl : netlist of a placed database for sta
# -----------------------------------------------------------------------------
# openroad -exit write_netlist.tcl with NOE_DATABASE and NOE_NETLIST set

read_db $::env(NOE_DATABASE)

# Physical-only masters
# Taps, fill and decaps have no Liberty view, so they leave the netlist as the
# flow's final netlist does.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NOE_NETLIST)
puts "netlist: $::env(NOE_NETLIST), [llength $physical] physical-only masters left out"
