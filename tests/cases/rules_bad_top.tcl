# Breaks the two rules in a copy of a routed top where only a check that judges partition clock
# nets and every flop can see it: an M4 wire on the net into a partition clock pin, and a cell
# moved against a synchronizer flop.
read_db $::env(RULES_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# M4 WIRE ON A PARTITION CLOCK NET
# A 5 um piece halfway between the column buffer and the pin of u_lookup1, away from both.
set pin [[$block findInst u_lookup1] findITerm clk]
set net [$pin getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
lassign [$pin getAvgXY] found pin_x pin_y
lassign [$driver getAvgXY] found driver_x driver_y
set x [expr {($pin_x + $driver_x) / 2}]
set y [expr {($pin_y + $driver_y) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * $dbu}] $y
$encoder end
puts "partition clock net [$net getName]: M4 wire added at ($x, $y)"

# CELL AGAINST A SYNCHRONIZER FLOP
# The next cell to the east of a flop with three signal pins is moved against it. That cell has
# fewer than five signal pins and no clock pin, so neither cell is padded by pin count alone.
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}
proc plain_cell {master} {
    if {[$master getType] ne "CORE" || [$master isSequential] || [signal_pins $master] >= 5} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
set rows {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
    if {[$master isSequential] && [signal_pins $master] < 5} {
        lappend flops $inst
    }
}
set moved ""
foreach flop $flops {
    set box [$flop getBBox]
    set next ""
    foreach inst [dict get $rows [$box yMin]] {
        set other [$inst getBBox]
        if {[$other xMin] >= [$box xMax] && ($next eq "" || [$other xMin] < [[$next getBBox] xMin])} {
            set next $inst
        }
    }
    if {$next ne "" && [$next getPlacementStatus] eq "PLACED" && [plain_cell [$next getMaster]]} {
        $next setLocation [$box xMax] [[$next getBBox] yMin]
        set moved $next
        break
    }
}
if {$moved eq ""} {
    error "no synchronizer flop with a movable cell to its east"
}
puts "[$moved getName] ([[$moved getMaster] getName]) moved against [$flop getName] ([[$flop getMaster] getName])"

write_db $::env(RULES_DATABASE)
