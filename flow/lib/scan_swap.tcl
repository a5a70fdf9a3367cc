# -----------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by scan flops
# -----------------------------------------------------------------------------
# Sourced after the floorplan. Each DFFHQNx* becomes the SDFHx* of the same
# drive and threshold voltage, with SE on scan_en and SI left for the stitch
# after global placement. SDFH has the D, CLK and QN pins of DFFHQN, and QN
# follows SI when SE is high.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net"
}

# odb refuses swapMaster between masters with different pin counts, so each
# flop is made again under its own name with the nets of its old pins.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $plain -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no scan flop for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {[$net getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# No other flop may stay out of the chains
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    utl::error FLW 903 "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 904 "scan swap: $swapped flops replaced by SDFH"
