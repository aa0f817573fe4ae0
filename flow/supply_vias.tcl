# Supply-via rules that the technology LEF does not carry and the DRC deck does, applied to a
# grid after pdngen. Sourced by flow/lookup/pdn.tcl and flow/top/pdn.tcl; run on its own with
# SUPPLY_VIAS_CHECK=DATABASE to judge a saved grid (make lookup-supply-vias-bad and top-supply-vias-bad show it fail).
#
# SRAM pin edges. Each SRAM's M4 supply bars begin 24 nm from its signal pins and in line with
# them. An M4-M5 via that the grid drops onto a bar near the pin edge then stands 37 nm from the
# end of the wire that the router lays over the pin, against the 40 nm tip-to-tip spacing of M4
# (rule M4.S.2 of the deck; the LEF's M4 spacing is 24 nm). No supply via with M4 in it stays
# within pin_clear (50 nm: the 40 nm rule and a margin) of any SRAM's pin column; the bars keep
# their other vias.
#
# Strap ends. Where an M7 strap stops (at the TSV keep-out), pdngen cuts the M7-M8 via down to
# the overlap, so its last cut has 6 nm of M7 beyond it against 11 nm (rule V7.M7.EN.1). Every
# M7-M8 via shorter than the M8 strap it sits under is taken out; full vias stay.

namespace eval supply_vias {
    variable pin_clear 0.05
}

# Box of each SRAM's signal pins (the kit's fakeram masters; a partition is no SRAM),
# widened by pin_clear in x and kept to the macro's rows.
proc supply_vias::pin_zones {block} {
    variable pin_clear
    set clear [ord::microns_to_dbu $pin_clear]
    set zones {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
        set xs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set bb [$iterm getBBox]
            lappend xs [$bb xMin] [$bb xMax]
        }
        if {![llength $xs]} continue
        set xs [lsort -integer $xs]
        set bb [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[lindex $xs 0] - $clear}] [$bb yMin] \
            [expr {[lindex $xs end] + $clear}] [$bb yMax]]
    }
    return $zones
}

proc supply_vias::via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The via boxes that break either rule, as {net box reason}.
proc supply_vias::offenders {block} {
    set zones [pin_zones $block]
    set found {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        # M8 strap widths, to tell a cut-down M7-M8 via from a full one
        set m8_width 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    set m8_width [expr {max($m8_width, [$box getDY])}]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                lassign [via_layers $box] bottom top
                if {$bottom eq "M4" || $top eq "M4"} {
                    foreach zone $zones {
                        lassign $zone inst x1 y1 x2 y2
                        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                            lappend found [list $name $box "M4 via at the pin edge of $inst"]
                            break
                        }
                    }
                } elseif {$bottom eq "M7" && $top eq "M8" && [$box getDY] < $m8_width} {
                    lappend found [list $name $box "cut-down M7-M8 via at a strap end"]
                }
            }
        }
    }
    return $found
}

proc supply_vias::describe {item} {
    lassign $item net box reason
    return [format "%s %s at (%.3f %.3f %.3f %.3f)" $net $reason \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Take the offending vias out, then check that none is left and that every SRAM keeps M4 vias.
proc supply_vias::apply {block} {
    set removed 0
    foreach item [offenders $block] {
        odb::dbSBox_destroy [lindex $item 1]
        incr removed
    }
    puts "supply vias: removed $removed"
    check $block
}

proc supply_vias::check {block} {
    set left [offenders $block]
    foreach item [lrange $left 0 19] {
        puts "FAIL supply via: [describe $item]"
    }
    if {[llength $left]} {
        error "supply vias: [llength $left] break the pin-edge or strap-end rule"
    }
    # every SRAM keeps supply vias on both rails
    foreach zone [pin_zones $block] {
        set inst [$block findInst [lindex $zone 0]]
        set bb [$inst getBBox]
        foreach name {VDD VSS} {
            set count 0
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] || [lindex [via_layers $box] 0] ne "M4"} continue
                    if {[$box xMin] >= [$bb xMin] && [$box xMax] <= [$bb xMax] \
                        && [$box yMin] >= [$bb yMin] && [$box yMax] <= [$bb yMax]} {
                        incr count
                    }
                }
            }
            if {!$count} {
                error "supply vias: [$inst getName] has no $name via left"
            }
            puts [format "supply vias: %s %s %d" [$inst getName] $name $count]
        }
    }
    puts "PASS supply vias"
}

if {[info exists ::env(SUPPLY_VIAS_CHECK)]} {
    read_db $::env(SUPPLY_VIAS_CHECK)
    supply_vias::check [ord::get_db_block]
}
