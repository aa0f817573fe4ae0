set result $::env(TOP_RESULTS)
set database $result/place.odb
set ::clock_tree_built 0
source [file dirname [info script]]/session.tcl

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc box_of {name} { return [[[ord::get_db_block] findInst $name] getBBox] }

# PARTITIONS ON THE ROUTING GRID
# A partition's pins lie on its own tracks, so the router reaches them only if
# its origin is a whole number of pitches of every layer that carries its pins.
# The floorplan places them on it. A partition that is off the grid all the
# same (after a change of its size) moves to the nearest point on it, and the
# legalizer clears the cells it then overlaps.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}
set step_x 1
set step_y 1
foreach mterm [[[ord::get_db] findMaster atu_lookup] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridX] first second
        set step_x [lcm $step_x [expr {$second - $first}]]
      } else {
        lassign [$grid getGridY] first second
        set step_y [lcm $step_y [expr {$second - $first}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "atu_lookup"} continue
  lassign [$inst getLocation] x y
  set grid_x [expr {round(double($x) / $step_x) * $step_x}]
  set grid_y [expr {round(double($y) / $step_y) * $step_y}]
  if {$grid_x != $x || $grid_y != $y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $grid_x $grid_y
    $inst setPlacementStatus FIRM
    puts [format "%s moved by %d, %d nm onto the routing grid" [$inst getName] [expr {$grid_x - $x}] [expr {$grid_y - $y}]]
  }
}
detailed_placement

# PLACES
set lookup1 [box_of u_lookup1]
set lookup2 [box_of u_lookup2]
set lookup5 [box_of u_lookup5]
set lookup0 [box_of u_lookup0]
set lookup4 [box_of u_lookup4]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set channel_x [um [expr {([$lookup1 xMax] + [$lookup2 xMin]) / 2}]]
set spine_y [um [expr {([$lookup5 yMax] + [$lookup1 yMin]) / 2}]]
set north_gap_y [um [expr {([$keepout yMax] + [$lookup0 yMin]) / 2}]]
set south_gap_y [um [expr {([$lookup4 yMax] + [$keepout yMin]) / 2}]]
set keepout_east [um [$keepout xMax]]
set keepout_west [um [$keepout xMin]]
proc pin_x {name} {
  lassign [[[[ord::get_db_block] findInst $name] findITerm clk] getAvgXY] found x y
  return [um $x]
}

# CLK TRUNK
# The pin buffer sits at the top of the channel between the middle columns and
# drives the channel down to the root at the centre of the spine. The root
# drives one buffer a partition column and the head of the register tree.
# Column 0 lies past the keep-out, so each of its pins gets its own buffer at
# the keep-out's east end and a wire through its gap.
set trunk_cell BUFx16f_ASAP7_75t_L
set column_cell BUFx12f_ASAP7_75t_L
set clock_net [get_nets -of_objects [get_ports clk]]
set pin_buffer [insert_buffer -net $clock_net -buffer_cell $trunk_cell \
  -location [list $channel_x [expr {[um [$lookup1 yMax]] - 4.0}]] -buffer_name clk_pin -net_name clk_channel]
set root [insert_buffer -net [get_nets -of_objects [get_pins [get_full_name $pin_buffer]/Y]] \
  -buffer_cell $trunk_cell -location [list $channel_x $spine_y] -buffer_name clk_root -net_name clk_spine]

set columns {}
foreach {name pins x y} [list \
    clk_column0_north u_lookup0/clk [expr {$keepout_east + 3.0}] $north_gap_y \
    clk_column0_south u_lookup4/clk [expr {$keepout_east + 3.0}] $south_gap_y \
    clk_column1 {u_lookup1/clk u_lookup5/clk} [pin_x u_lookup1] $spine_y \
    clk_column2 {u_lookup2/clk u_lookup6/clk} [pin_x u_lookup2] $spine_y \
    clk_column3 {u_lookup3/clk u_lookup7/clk} [pin_x u_lookup3] $spine_y] {
  lappend columns [insert_buffer -load_pins $pins -buffer_cell $column_cell -location [list $x $y] \
    -buffer_name $name -net_name $name]
}
set column_nets [lmap column $columns {get_nets -of_objects [get_pins [get_full_name $column]/Y]}]

# The register tree hangs from a head buffer at the centroid of the registers.
set register_pins [register_clock_pins clk]
set sum_x 0
set sum_y 0
foreach pin $register_pins {
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set head_x [um [expr {$sum_x / [llength $register_pins]}]]
set head_y [um [expr {$sum_y / [llength $register_pins]}]]
set head [insert_buffer -load_pins [lmap pin $register_pins {get_full_name $pin}] \
  -buffer_cell $trunk_cell -location [list $head_x $head_y] -buffer_name clk_registers -net_name clk_registers]
set register_net [get_nets -of_objects [get_pins [get_full_name $head]/Y]]
puts [format "clk register head at %.1f %.1f um, %d registers" $head_x $head_y [llength $register_pins]]

# PCLK TRUNK
# The APB registers sit east of the keep-out and the pclk pin west of it: one
# buffer at the pin, one past the keep-out, then the tree.
set apb_pins [register_clock_pins pclk]
set apb_net [get_nets -of_objects [get_ports pclk]]
set apb_pin_buffer [insert_buffer -net $apb_net -buffer_cell $trunk_cell \
  -location [list [expr {$keepout_west - 4.0}] $spine_y] -buffer_name pclk_pin -net_name pclk_west]
set apb_west_net [get_nets -of_objects [get_pins [get_full_name $apb_pin_buffer]/Y]]

# Across a keep-out wider than 230 um, as in the 1,023-segment unit, the single wire breaks the
# slew limit at the far buffer, and the gaps hold no rows for a repeater. The wire then takes a
# relay buffer in the channel just north of the keep-out's centre.
set relays {}
if {$keepout_east - $keepout_west > 230.0} {
  set relay [insert_buffer -net $apb_west_net -buffer_cell $trunk_cell \
    -location [list [expr {($keepout_west + $keepout_east) / 2}] [expr {[um [$lookup0 yMin]] + 3.0}]] \
    -buffer_name pclk_relay -net_name pclk_relay]
  lappend relays $relay
  set apb_west_net [get_nets -of_objects [get_pins [get_full_name $relay]/Y]]
}
set apb_head [insert_buffer -net $apb_west_net \
  -buffer_cell $trunk_cell -location [list [expr {$keepout_east + 6.0}] $spine_y] \
  -buffer_name pclk_registers -net_name pclk_registers]
set apb_register_net [get_nets -of_objects [get_pins [get_full_name $apb_head]/Y]]

set hand_placed [list $pin_buffer $root $head $apb_pin_buffer $apb_head {*}$columns {*}$relays]

join_fences
detailed_placement

# REGISTER TREES
clock_tree_synthesis -clk_nets [list [get_full_name $register_net] [get_full_name $apb_register_net]] \
  -root_buf $trunk_cell -no_inverters \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30
set_propagated_clock [all_clocks]
join_fences
detailed_placement
estimate_parasitics -placement

# TRUNK LAYERS
# Set ahead of the balancing, which is measured on these layers.
hold_clock_trunk 0
estimate_parasitics -placement

# PARTITION PINS IN STEP
# A column whose pins come early by more than half a trim buffer's delay gets
# one more buffer at its input, until all meet the latest column.
set trim_cell BUFx4f_ASAP7_75t_L
set target {}
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  foreach column $columns {
    set name [get_full_name $column]
    set latest 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      set latest [expr {max($latest, [clock_arrival $pin SS])}]
    }
    dict set arrivals $name $latest
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts "partition pins, round $round: [dict map {name time} $arrivals {format %.1f $time}]"
  set added 0
  dict for {name time} $arrivals {
    if {$target - $time > 9.0} {
      set box [box_of $name]
      set trim [insert_buffer -load_pins [list $name/A] -buffer_cell $trim_cell \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clk_trim -net_name clk_trim]
      lappend hand_placed $trim
      incr added
    }
  }
  if {!$added} break
  join_fences
  detailed_placement
  estimate_parasitics -placement
}

set partition_latency [partition_latency]
puts "partition clock latency: $partition_latency"

# REGISTERS BEHIND THE PARTITIONS
# Delay buffers ahead of the register head bring the mean register arrival to
# the partitions' own register arrival at SS. They stand in a row along the
# spine, so their nets stay short.
set target [expr {[mean [lmap pin [partition_clock_pins] {clock_arrival $pin SS}]] \
  + [mean [dict get $partition_latency SS]]}]
set delay_x [expr {$channel_x + 6.0}]
for {set stage 0} {$stage < 40} {incr stage} {
  set registers [mean [lmap pin [register_clock_pins clk] {clock_arrival $pin SS}]]
  set short [expr {$target - $registers}]
  puts [format "register tree: mean %.1f ps, target %.1f ps, %d delay buffers" $registers $target $stage]
  if {$stage == 1} {
    set stage_delay [expr {$registers - $first_mean}]
  }
  if {$stage == 0} {
    set first_mean $registers
  } elseif {$short < $stage_delay / 2} {
    break
  }
  if {$short <= 0} break
  set delay [insert_buffer -load_pins [list [get_full_name $head]/A] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $delay_x $spine_y] -buffer_name clk_delay -net_name clk_delay]
  lappend hand_placed $delay
  set delay_x [expr {$delay_x + 2.0}]
  join_fences
  detailed_placement
  estimate_parasitics -placement
}

# Repair may not resize, remove or buffer the hand-placed trunk.
set_dont_touch $hand_placed
hold_clock_trunk


# PORT BUDGETS
# The SDC counts port delays from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# REPAIR
# The slew margin leaves room for what routing adds to the scan enable tree and
# to the partition outputs that cross the keep-out gaps.
estimate_parasitics -placement
report_corners cts_built
repair_design_with_scan_enable -slew_margin 20
hold_scan_enable_tree
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
join_fences
detailed_placement

# A second pass mends what the legalization of the first one cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
join_fences
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners cts
report_clock_tree cts $partition_latency
report_design_area
set file [open $result/cts_electrical.rpt w]
puts $file [electrical_report]
close $file
set names [open $result/cts_trunk.txt w]
puts $names [join [lsort [clock_trunk_nets]] \n]
close $names

write_db $result/cts.odb
write_def $result/cts.def
