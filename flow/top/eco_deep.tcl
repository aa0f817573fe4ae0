set result $::env(TOP_RESULTS)
set database $::env(ECO_START)
set ::clock_tree_built 1
source [file dirname [info script]]/session.tcl
read_sdc $::env(ECO_SLEW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
source [file dirname [info script]]/eco_procs.tcl

# Worst slew at a pin or port over the corners, in ps, with the scan enable free as sign-off
# judges it.
proc slew {object} {
  unset_case_analysis [get_ports scan_en]
  set value [get_property $object slew_max]
  set_case_analysis $::scan_enable_level [get_ports scan_en]
  return $value
}

proc output_slews {limit} {
  set slews {}
  foreach port [get_ports -filter "direction == output" *] {
    set value [slew $port]
    if {$value > $limit} {
      dict set slews [get_full_name $port] $value
    }
  }
  return $slews
}

proc electrical_violators {} {
  return [regexp -all {VIOLATED} [electrical_report]]
}

# Slew, setup slack and hold slack at each port, at SS (slew and setup) and FF (hold), in ps.
proc port_report {ports} {
  set lines {}
  foreach name $ports {
    set port [get_ports $name]
    set setup [get_property [lindex [find_timing_paths -to $port -path_delay max -scene SS] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -scene FF] 0] slack]
    lappend lines [list $name $setup $hold]
  }
  return $lines
}

# START
# The routed 1.3 top, timed with its own extracted parasitics.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_corners eco_start

# NETS TO BUFFER
# Every output port over 250 ps at SS. The plan counts 35 west-edge outputs of the register
# file, 33 scan outputs of the first two partition columns and 12 of the third; another set
# stops the stage.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {$keepout eq "" || $area > [lindex $keepout 0]} {
    set keepout [list $area [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
lassign $keepout - keepout_x1 keepout_y1 keepout_x2 keepout_y2
set spine_centre [expr {($keepout_y1 + $keepout_y2) / 2.0}]

# The spine's fence spans the spine's height, so the gaps lie between it and the keep-out.
set spine [$block findRegion spine_east]
if {$spine eq "NULL"} {
  error "eco: no spine fence"
}
set spine_box [lindex [$spine getBoundaries] 0]
set north_y [expr {($keepout_y2 + [um [$spine_box yMax]]) / 2.0}]
set south_y [expr {([um [$spine_box yMin]] + $keepout_y1) / 2.0}]
puts [format "eco: keep-out %.2f %.2f %.2f %.2f um, gap centres at y = %.2f and %.2f um" \
  $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2 $south_y $north_y]

set over [output_slews 250]
set groups {west_edge {} scan_far {} scan_near {}}
foreach port [lsort -dictionary [dict keys $over]] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "eco: $port is over 250 ps and is no output port"
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  lassign [$driver getAvgXY] - dx dy
  set driver_x [um $dx]
  if {[string match apb_* $port] || $port eq "irq_fault"} {
    if {$driver_x < $keepout_x2} {
      error "eco: the driver of $port stands west of the keep-out's east end"
    }
    dict lappend groups west_edge $port
  } elseif {[string match scan_out* $port] && $driver_x < 400} {
    dict lappend groups scan_far $port
  } elseif {[string match scan_out* $port] && $driver_x < 500} {
    dict lappend groups scan_near $port
  } else {
    error "eco: $port is over 250 ps outside the plan's groups (driver at x = $driver_x um)"
  }
}
foreach {group planned} {west_edge 35 scan_far 33 scan_near 12} {
  set found [llength [dict get $groups $group]]
  puts "eco: $group $found nets over 250 ps: [dict get $groups $group]"
  if {$found != $planned} {
    error "eco: $found nets in group $group, the plan has $planned"
  }
}
set buffered [concat {*}[dict values $groups]]

# Before the change: driver, wire length, slew and slacks of each buffered net
set before {}
foreach {port setup hold} [concat {*}[port_report $buffered]] {
  set net [[$block findBTerm $port] getNet]
  set driver [net_driver $net]
  set length [expr {[$net getWire] eq "NULL" ? 0 : [um [[$net getWire] getLength]]}]
  lappend before [format "%-16s %-34s %7.1f um %7.1f ps setup %7.1f ps hold %7.1f ps" $port \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])" \
    $length [dict get $over $port] $setup $hold]
}
write_lines $result/eco_ports_before.txt $before

# FAN-IN CONE OF THE CHANGED REGISTER
# The patch changes bit 4 of ID alone, so only the read-data register of that bit takes a new
# next state. Its cone is copied from the patched netlist with new names, from the registers,
# partition pins and input buffers where it starts, and the old cone's gates that then drive
# nothing are removed.
set registers [list {u_apb_regfile.apb_prdata[4]$_SDFF_PP0_}]
set cone_file $result/eco_cones.tcl
exec python3 flow/eco_cone.py $::env(ECO_NETLIST) $cone_file {*}$registers >@ stdout
source $cone_file

global_route -start_incremental
lassign [copy_cones $eco_cones eco_id] added removed touched

# REPEATERS
# The driver keeps its pin and feeds the first repeater; the port keeps its net, which the last
# repeater drives. Scan outputs of the first two columns take repeaters at x = 440 and 560 um,
# those of the third at x = 580 um, at their chain end's height. A west-edge output takes one at
# the keep-out's east end and one past its west end, both at the middle of the gap on its pin's
# side. The run between them crosses the keep-out on M6 alone, at twice the M6 spacing. With
# jogs onto M7 and the single spacing, crossings in the crowded north gap read up to 374 ps.
create_ndr -name keepout_crossing -spacing {M6 *2}

# Each crossing's repeaters take a slot of their own in the rows beside the gap, counted from
# the keep-out, so that none moves off its gap's height when the cells are legalized.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set gap_row_count [expr {int(($keepout_y1 - [um [$spine_box yMin]]) / $row_height) - 1}]
set gap_rows [dict create north [expr {$keepout_y2 + $row_height}] south [expr {[um [$spine_box yMin]] + $row_height}]]
set crossing_slots {}
set slot_count {north 0 south 0}
foreach port [dict get $groups west_edge] {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set side [expr {[um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] > $spine_centre ? "north" : "south"}]
  dict set crossing_slots $port [dict get $slot_count $side]
  dict incr slot_count $side
}
puts "eco: crossings of the keep-out, [dict get $slot_count north] north and [dict get $slot_count south] south, $gap_row_count rows a column" 
proc add_repeater {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  return $inst
}

set layer_nets {}
foreach group {scan_far scan_near west_edge} {
  foreach port [dict get $groups $group] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set driver [net_driver $net]
    lassign [$driver getAvgXY] - dx dy
    set driver_y [um $dy]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set stem [string map {[ _ ] {}} $port]
    switch $group {
      scan_far {
        set places [list [list 440.0 $driver_y] [list 560.0 $driver_y]]
        set masters {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
      }
      scan_near {
        set places [list [list 580.0 $driver_y]]
        set masters {BUFx12f_ASAP7_75t_L}
      }
      west_edge {
        set side [expr {$pin_y > $spine_centre ? "north" : "south"}]
        set slot [dict get $crossing_slots $port]
        set y [expr {[dict get $gap_rows $side] + ($slot % $gap_row_count) * $row_height}]
        set column [expr {$slot / $gap_row_count}]
        set places [list [list [expr {$keepout_x2 + 2.0 + 4.0 * $column}] $y] \
          [list [expr {$keepout_x1 - 4.0 - 4.0 * $column}] $y]]
        set masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
      }
    }
    $driver disconnect
    set feed $driver
    set index 0
    set segments {}
    foreach place $places master $masters {
      incr index
      set segment [odb::dbNet_create $block eco_rep_${stem}_net_$index]
      $feed connect $segment
      set inst [add_repeater eco_rep_${stem}_$index $master {*}$place]
      lappend added $inst
      [$inst findITerm A] connect $segment
      set feed [$inst findITerm Y]
      lappend segments $segment
    }
    $feed connect $net
    lappend segments $net
    foreach segment $segments {
      dict set touched [$segment getName] 1
    }
    if {$group eq "west_edge"} {
      dict lappend layer_nets M6-M6 [[lindex $segments 1] getName]
      assign_ndr -ndr keepout_crossing -net [[lindex $segments 1] getName]
    } else {
      foreach segment $segments {
        dict lappend layer_nets M4-M7 [$segment getName]
      }
    }
  }
}
puts "eco: [llength $added] cells added in all"

# LEGALIZATION
# The fill goes, every start cell is LOCKED, and only the new cells take sites. A new cell whose
# place lies in a fence joins that fence's group, or the legalizer would push it out.
set farthest [legalize_added $added]

# ROUTING
# Only the nets that lost or gained a pin lose their wires. The scan segments keep to M4 and
# above, and the keep-out crossings of the west-edge outputs to M6.
foreach {range names} $layer_nets {
  set_net_layers [get_nets $names] $range
}
set rerouted [destroy_touched_wires $touched]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/eco_drc.rpt -verbose 1
set antenna_routed [check_antennas -report_file $result/eco_antenna.rpt]

# SUPPLY VIAS
# The grid is the 1.3 grid. The step runs again as in the 1.3 flow and must find nothing to take out.
source flow/supply_vias.tcl
supply_vias::apply $block

write_db $result/eco.odb
write_def $result/eco.def

# ROUTER CHECK
drt::check_drc -output_file $result/eco_check_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]

# EXTRACTED TIMING
extract eco
report_corners eco
report_clock_tree eco [partition_latency]
set file [open $result/eco_electrical.rpt w]
puts $file [electrical_report]
close $file

# After the change: slew at each repeater input and port, and the slacks, of each buffered net
set after {}
foreach {port setup hold} [concat {*}[port_report $buffered]] {
  set stem [string map {[ _ ] {}} $port]
  set inputs {}
  foreach index {1 2} {
    if {[$block findInst eco_rep_${stem}_$index] ne "NULL"} {
      lappend inputs [format %.1f [slew [get_pins eco_rep_${stem}_$index/A]]]
    }
  }
  lappend after [format "%-16s repeater inputs %-13s ps, port %7.1f ps setup %7.1f ps hold %7.1f ps" $port \
    [join $inputs /] [slew [get_ports $port]] $setup $hold]
}
write_lines $result/eco_ports_after.txt $after
set over_limit [output_slews 320]
set violators [electrical_violators]

set summary [open $result/eco_summary.txt w]
puts $summary "cells added: [llength $added]"
puts $summary "cells removed: [llength $removed] ([join [lmap item $removed {lindex $item 0}] {, }])"
puts $summary "nets routed anew: [llength $rerouted]"
puts $summary "new cells farthest from the planned place: [format %.2f $farthest] um"
puts $summary "output ports over 320 ps: [dict size $over_limit] [dict keys $over_limit]"
puts $summary "electrical violations: $violators"
puts $summary "router violations: $markers"
puts $summary "antenna violations: $antenna_routed"
close $summary
write_lines $result/eco_removed.txt $removed
write_lines $result/eco_rerouted.txt [lsort -dictionary $rerouted]
if {$markers || $antenna_routed} {
  error "eco: $markers router violations, $antenna_routed antenna violations"
}
