# -----------------------------------------------------------------------------
# port_buffers.tcl : port buffers beside their pins
# -----------------------------------------------------------------------------
# Sourced after global placement. The placer pulls each port buffer towards
# the logic, which leaves the long wire on the port net, driven by the weak
# driver that the constraints assume outside; in the corner turn that cost
# 120 ps on the switch inputs. Each buffer that a port drives alone, or that
# alone drives a port, is moved beside its pin, so that it drives the wire.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set moved  0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getBTerms]] != 1} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} {
        continue
    }

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
utl::info FLW 900 "$moved port buffers moved beside their pins"
