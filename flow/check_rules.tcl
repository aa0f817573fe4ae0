set level $::env(RULES_LEVEL)
set database $::env(RULES_DATABASE)
switch -- $level {
    partition {
        set trunk_layers {M5 M6}
        set partition_master ""
    }
    top {
        set trunk_layers {M6 M7}
        set partition_master atu_lookup
    }
    default {
        error "RULES_LEVEL must be partition or top, not $level"
    }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set violations 0

# Up to 40 lines a rule, so that one crowded rule does not hide the others.
proc violation {rule text} {
    incr ::violations
    dict incr ::counts $rule
    if {[dict get $::counts $rule] <= 40} {
        puts "VIOLATION $rule: $text"
    }
}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
set counts [dict create trunk_layers 0 padding 0 m7_tracks 0]

# CELL KINDS
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}
proc is_clock_gate {master} {
    return [regexp {^ICG} [$master getName]]
}
proc is_filler {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}}]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK NETWORK
# A clock net is any net reached from an input port through repeaters and clock gates that
# ends on a clock pin. A clock pin is a LEF clock pin of a cell or a macro. The kit's SRAM
# LEFs mark their clock as a signal, so a macro pin named clk counts too. A net of the network
# whose loads are all repeaters belongs to a trunk; a net with a clock pin among its loads
# feeds a leaf cluster.
# At the top, a net into a partition clock pin is trunk too, whatever else it drives, because
# the partition's own buffer levels lie below that pin. The partition's check starts at its port.
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set mterm [$iterm getMTerm]
    if {[$master isBlock] && [string tolower [$mterm getName]] eq "clk"} {
        return 1
    }
    return [expr {[$mterm getSigType] eq "CLOCK" && ![is_repeater $master]}]
}
proc partition_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] && [$master getName] eq $::partition_master
        && [[$iterm getMTerm] getName] eq "clk"}]
}
set network {}
set trunks {}
set partition_nets 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set queue [list [$bterm getNet]]
    set reached {}
    set sinks 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $reached $net]} {
            continue
        }
        set loads 0
        set net_sinks 0
        set net_partitions 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[clock_sink $iterm]} {
                incr net_sinks
                if {[partition_clock_pin $iterm]} {
                    incr net_partitions
                }
                if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [output_iterm $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[is_repeater $master]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        dict set reached $net [list $loads $net_sinks $net_partitions]
        incr sinks $net_sinks
    }
    if {$sinks == 0} {
        continue
    }
    dict for {net tally} $reached {
        lassign $tally loads net_sinks net_partitions
        lappend network $net
        if {$loads > 0 && ($net_sinks == 0 || $net_partitions > 0)} {
            lappend trunks $net
        }
        if {$net_partitions > 0} {
            incr partition_nets
        }
    }
    puts "clock root [$bterm getName]: [dict size $reached] nets, $sinks clock pins"
}

# RULE 1: CLOCK TRUNK LAYERS
# Every wire, patch and via of a trunk net lies on the trunk layers, except for the way into
# a pin of the same net: metal below the trunk layers that lies within half a micron of the
# pin's shape, on the pin's layer or above it. A cell pin on M1 is so reached through M2 to
# the layer under the trunk, and a partition clock pin on M5 at the top through its M5 landing
# alone. The router lands its M6 via just outside the partition edge, where the pin is 84 nm
# deep, so the window is not narrowed to the pin's own footprint.
set access [expr {0.5 * $dbu}]
set lowest_trunk [tcl::mathfunc::min {*}[lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]]
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend boxes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
                    continue
                }
                lappend boxes [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
proc pin_access {boxes level x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box pin_level bx1 by1 bx2 by2
        if {$pin_level <= $level
                && min($x1, $x2) >= $bx1 - $::access && max($x1, $x2) <= $bx2 + $::access
                && min($y1, $y2) >= $by1 - $::access && max($y1, $y2) <= $by2 + $::access} {
            return 1
        }
    }
    return 0
}

# Calls body with kind, layer, x1, y1, x2, y2 set for every wire segment, patch and via layer
# of a net. A via is given once for each of its two metal layers, as a point.
proc foreach_shape {net body} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        set shapes {}
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] && $point ne $previous} {
                lappend shapes [list wire [$decoder getLayer] {*}$previous {*}$point]
            }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_RECT && [llength $previous]} {
            lassign $previous x y
            lassign [$decoder getRect] dx1 dy1 dx2 dy2
            lappend shapes [list patch [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $previous]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend shapes [list via $layer {*}$previous {*}$previous]
            }
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
        foreach shape $shapes {
            lassign $shape kind layer x1 y1 x2 y2
            uplevel 1 [list set kind $kind]
            uplevel 1 [list set layer $layer]
            uplevel 1 [list lassign [list $x1 $y1 $x2 $y2] x1 y1 x2 y2]
            uplevel 1 $body
        }
    }
}

foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        violation trunk_layers "[$net getName] has no routed wire"
        continue
    }
    set boxes [pin_boxes $net]
    foreach_shape $net {
        set layer_name [$layer getName]
        set layer_level [$layer getRoutingLevel]
        if {$layer_name in $trunk_layers} {
            continue
        }
        if {$layer_level < $lowest_trunk && [pin_access $boxes $layer_level $x1 $y1 $x2 $y2]} {
            continue
        }
        if {$kind eq "via"} {
            violation trunk_layers "[$net getName]: via on $layer_name at ([um $x1], [um $y1])"
        } else {
            violation trunk_layers "[$net getName]: $kind on $layer_name from ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
        }
    }
}
if {![llength $trunks]} {
    violation trunk_layers "no clock trunk net found, so the rule cannot be judged"
}
if {$level eq "top" && $partition_nets == 0} {
    violation trunk_layers "no net into a partition clock pin found, so the rule cannot be judged"
}
puts "clock trunk nets: [llength $trunks] of [llength $network] clock nets, $partition_nets into partition clock pins, allowed on $trunk_layers"

# RULE 2: PADDING
# Every flop, and every other cell with five or more signal pins, has one free site on each
# side within its row. A flop is any cell that the library marks sequential or that has a clock
# pin and is no repeater, so the synchronizer flops with three signal pins are judged too. A
# clock gate (a latch and a gate, with a GCLK output and four signal pins) is no flop, and is
# judged by its pin count alone. Fillers count as free space; taps, other cells, row ends and
# macros do not.
set rows {}
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set site_width [[$row getSite] getWidth]
}
set occupied {}
set padded {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    set signal_pins 0
    set flop [$master isSequential]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
        if {[$mterm getSigType] eq "CLOCK" && ![is_repeater $master]} {
            set flop 1
        }
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        set flop 0
    }
    if {$flop} {
        incr flops
    }
    if {$signal_pins >= 5 || $flop} {
        lappend padded $inst
    }
}
if {$flops == 0} {
    violation padding "no flop found, so the rule cannot be judged"
}
dict for {y spans} $occupied {
    dict set occupied $y [lsort -integer -index 0 $spans]
}
foreach inst $padded {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y [$box yMin]
    set inside 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span row_x1 row_x2
            if {$x1 - $site_width >= $row_x1 && $x2 + $site_width <= $row_x2} {
                set inside 1
            }
        }
    }
    set crowded {}
    foreach span [dict get $occupied $y] {
        lassign $span other_x1 other_x2
        if {$other_x1 == $x1 && $other_x2 == $x2} {
            continue
        }
        if {$other_x1 < $x2 + $site_width && $other_x2 > $x1 - $site_width} {
            lappend crowded "([um $other_x1] to [um $other_x2])"
        }
    }
    if {!$inside} {
        violation padding "[$inst getName] ([[$inst getMaster] getName]) at ([um $x1], [um $y]) has no free site before the row end"
    } elseif {[llength $crowded]} {
        violation padding "[$inst getName] ([[$inst getMaster] getName]) at ([um $x1], [um $y]) touches [join $crowded {, }]"
    }
}
puts "padded cells: [llength $padded], $flops of them flops"

# RULE 3: RESERVED M7 TRACKS
# At the top, every fourth M7 track from the first of its grid stays empty over the whole
# die. A partition keeps all of M7 and above free, so that it takes no top track at all.
set m7 [$tech findLayer M7]
set m7_level [$m7 getRoutingLevel]
proc box_on_layer {layer x1 y1 x2 y2 what} {
    if {$::level eq "partition"} {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $::m7_level} {
            violation m7_tracks "$what on [$layer getName] at ([um $x1], [um $y1]) over the partition's top layer"
        }
        return
    }
    if {$layer ne $::m7} {
        return
    }
    foreach track $::reserved {
        if {$::m7_vertical} {
            set hit [expr {$x1 < $track + $::m7_half && $x2 > $track - $::m7_half}]
        } else {
            set hit [expr {$y1 < $track + $::m7_half && $y2 > $track - $::m7_half}]
        }
        if {$hit} {
            violation m7_tracks "$what on reserved M7 track at [um $track] ([um $x1], [um $y1], [um $x2], [um $y2])"
        }
    }
}
set m7_half [expr {[$m7 getWidth] / 2}]
set m7_vertical [expr {[$m7 getDirection] eq "VERTICAL"}]
set reserved {}
if {$level eq "top"} {
    set grid [$block findTrackGrid $m7]
    if {$grid eq "NULL"} {
        violation m7_tracks "the database has no M7 track grid"
    } else {
        set tracks [expr {$m7_vertical ? [$grid getGridX] : [$grid getGridY]}]
        for {set i 0} {$i < [llength $tracks]} {incr i 4} {
            lappend reserved [lindex $tracks $i]
        }
        puts "reserved M7 tracks: [llength $reserved] of [llength $tracks]"
    }
}

proc via_boxes {via x y what} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            box_on_layer $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $what
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] && $point ne $previous} {
                    set layer [$decoder getLayer]
                    set half [expr {[$layer getWidth] / 2}]
                    lassign [concat $previous $point] x1 y1 x2 y2
                    box_on_layer $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] "wire of [$net getName]"
                }
                set previous $point
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                via_boxes [$decoder getTechVia] {*}[lrange $previous 0 1] "via of [$net getName]"
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                via_boxes [$decoder getVia] {*}[lrange $previous 0 1] "via of [$net getName]"
            } elseif {$opcode != $odb::dbWireDecoder_RULE} {
                set previous {}
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                via_boxes $via $x $y "supply via of [$net getName]"
            } else {
                box_on_layer [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
                    "supply wire of [$net getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            box_on_layer [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                "pin [$bterm getName]"
        }
    }
}

# RESULT
dict for {rule count} $counts {
    puts "rule $rule: $count violations"
}
if {$violations} {
    puts "FAIL manufacturability rules of $level [file tail $database]: $violations violations"
    exit 1
}
puts "PASS manufacturability rules of $level [file tail $database]: 0 violations"
