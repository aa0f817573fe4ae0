set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc report {name ok detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# OUTLINE
# The plan's outline, to within one site and one row. A derivative gives its own in
# CHECK_OUTLINE (width and height in um).
set target_width 126.144
set target_height 93.96
if {[info exists ::env(CHECK_OUTLINE)]} {
    lassign $::env(CHECK_OUTLINE) target_width target_height
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
report outline [expr {abs($width - $target_width) < 0.054 && abs($height - $target_height) < 0.27}] \
    "die ${width} x ${height} um, target ${target_width} x ${target_height} um"

# UTILIZATION
# Cells, taps and macros over the core area; the plan asks 52%, held to within 2 points.
set target_utilization 52.0
set tolerance 2.0
set cell_area 0
set macro_area 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - $target_utilization) <= $tolerance}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +/- %.0f" \
        $utilization $cell_area $macro_area $core_area $target_utilization $tolerance]
report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# MACROS
# Each macro is placed on the row and site grid, inside the core, apart from the others, and
# turned so that its pin edge faces a strip of free rows at least 4 um wide. Record macros face
# the middle of the partition.
set site_width [[lindex [$block getRows] 0] getSite]
set site_step [$site_width getWidth]
set row_step [$site_width getHeight]
set strip [expr {round(4.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set ok [expr {$ok && [$box xMin] % $site_step == 0 && [$box yMin] % $row_step == 0}]
    set ok [expr {$ok && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    set ok [expr {$ok && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    report "macro $name legal" $ok "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), [$inst getPlacementStatus]"

    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
            incr pins
        }
    }
    set pin_x [expr {$pin_x / max($pins, 1)}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x > $centre} {
        set side east
        set strip_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    } else {
        set side west
        set strip_box [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $strip_box x0 y0 x1 y1
    set free [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
            set free 0
        }
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        set inward [expr {($centre < $middle && $side eq "east") || ($centre > $middle && $side eq "west")}]
        set free [expr {$free && $inward}]
    }
    report "macro $name pins" $free "pin edge $side, free strip of [um $strip] um beside it"
}
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
report "macro overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs of [llength $macros] macros"

# PIN SIDES
# The fabric port is on the north edge. Every other signal pin is on the south edge, in its
# eastern 40%. Supply pins are on M6 alone.
set top_level [[$tech findLayer M6] getRoutingLevel]
set east_limit [expr {[$die xMin] + 0.6 * [$die dx]}]
set misplaced {}
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers [$layer getName]
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high $name
            }
            if {[regexp {^(req|rsp)_} $name]} {
                set ok [expr {[$box yMax] == [$die yMax]}]
            } else {
                set ok [expr {[$box yMin] == [$die yMin] && $x >= $east_limit}]
            }
            if {!$ok} {
                lappend misplaced $name
            }
        }
    }
}
report "pin sides" [expr {![llength $misplaced]}] \
    "[llength $misplaced] signal pins off their side [lrange $misplaced 0 5]"
set supply_layers [lsort -unique $supply_layers]
report "supply pins" [expr {$supply_layers eq {M6}}] "on [join $supply_layers {, }]"

# ROUTING LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
report "routing layers" [expr {$highest eq "M6" && ![llength $high]}] \
    "signals on $lowest to $highest, [llength $high] pins above M6"

puts "[expr {$failures ? {FAIL} : {PASS}}] floorplan of [file tail $database]: $failures failed"
exit [expr {$failures ? 1 : 0}]
