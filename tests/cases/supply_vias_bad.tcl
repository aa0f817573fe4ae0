# Breaks the supply-via rules once each in a partition's grid and once each in the top's, for
# flow/supply_vias.tcl to refuse: an M4-M5 via put back 37 nm from the end of an SRAM's signal
# pin, and an M7-M8 via two cut rows short of the M8 strap it sits under.
source flow/supply_vias.tcl
read_db $::env(SUPPLY_VIAS_SOURCE)
set block [ord::get_db_block]

proc first_via {block bottom} {
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [lindex [supply_vias::via_layers $box] 0] eq $bottom} {
                return [list $swire $box]
            }
        }
    }
    return {}
}

set broken 0
# M4 VIA AT AN SRAM PIN EDGE
set zones [supply_vias::pin_zones $block]
set found [first_via $block M4]
if {[llength $zones] && [llength $found]} {
    lassign $found swire box
    lassign [lindex $zones 0] inst x1 y1 x2 y2
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    # the via's M4 edge 37 nm east of the pin column's east edge
    set pin_east [expr {$x2 - [ord::microns_to_dbu $supply_vias::pin_clear]}]
    set x [expr {$pin_east + [ord::microns_to_dbu 0.037] + ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    odb::dbSBox_create $swire $via $x $y STRIPE
    puts "added an M4 via at the pin edge of $inst"
    incr broken
}
# CUT-DOWN M7-M8 VIA
set found [first_via $block M7]
if {[llength $found]} {
    lassign $found swire box
    set full [$box getBlockVia]
    set params [$full getViaParams]
    $params setNumCutRows [expr {[$params getNumCutRows] - 2}]
    set short [odb::dbVia_create $block supply_vias_bad_short]
    $short setViaParams $params
    odb::dbSBox_create $swire $short [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
    puts "added a cut-down M7-M8 via"
    incr broken
}
if {!$broken} {
    error "no supply via to copy"
}
supply_vias::check $block
