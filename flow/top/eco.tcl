set result $::env(TOP_RESULTS)
set database $result/route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/session.tcl
hold_clock_trunk
set block [ord::get_db_block]

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::result/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::result/$name.spef
  }
}

proc electrical_violations {} {
  return [regexp -all {VIOLATED} [electrical_report]]
}

# Drivers of the nets that break a limit take the strongest buffer or inverter
# of the library, in place. The design repair would buffer these nets anew,
# and its long-wire buffers slowed the scan paths across the die by 100 ps.
proc size_limit_drivers {} {
  set text [electrical_report]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF[^_]*_ASAP7_75t_(\w+)$} $master -> vt]} {
      set stronger BUFx12f_ASAP7_75t_$vt
    } elseif {[regexp {^INV[^_]*_ASAP7_75t_(\w+)$} $master -> vt]} {
      set stronger INVx11_ASAP7_75t_$vt
    } else {
      continue
    }
    if {$stronger eq $master} continue
    $inst swapMaster [$db findMaster $stronger]
    incr sized
  }
  puts "eco: $sized drivers of nets over a limit resized"
}

# Hold keeps twice the margin that the earlier stages aim for. Detailed routing
# took up to 12 ps from the fabric inputs of the partitions at FF. Sign-off also
# times one corner a run, so its port budgets take another reference register
# than this two-corner session does: the worst fabric input read 7 ps less
# there at FF (+3.2 against +10.2 ps).
#
# Sign-off's extraction keeps each long clock wire from a column buffer to a
# partition's clock pin as one resistor, where this session's splits it into 4 um
# pieces, so sign-off reads the partition clock later at FF. On the 1,023-segment
# top that took 16.7 ps from the fabric inputs of the south partitions, so its
# flow asks more hold of every path into a partition (ECO_PARTITION_HOLD_MARGIN_PS).
# Only this session sees that margin.
set hold_margin 20.0
if {[info exists ::env(ECO_PARTITION_HOLD_MARGIN_PS)]} {
  set partition_inputs [get_pins -of_objects [get_cells u_lookup*] -filter "direction == input"]
  set_path_margin -hold -to $partition_inputs $::env(ECO_PARTITION_HOLD_MARGIN_PS)
}
proc failing {} {
  set hold [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
  return [list [expr {[worst_slack -max -corner SS] < 0}] [expr {$hold < $::hold_margin}] [electrical_violations]]
}

# One round repairs only what still fails, with no setup margin, because each
# repair reroutes its nets and moves the slack of their neighbours. Setup and hold are
# judged again after the drivers are resized. Cells that
# the repair left alone are locked while the new and resized ones are
# legalized, and every net on a changed cell is routed anew.
proc eco_round {round} {
  set block [ord::get_db_block]
  lassign [failing] setup hold electrical
  puts "eco round $round: setup failing $setup, hold failing $hold, electrical violations $electrical"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$electrical} {
    size_limit_drivers
    lassign [failing] setup hold
  }
  if {$setup} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold} {
    repair_timing -hold -hold_margin $::hold_margin
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $net]} {
        dict set touched $net 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  if {[llength $changed]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::result/eco_drc.rpt -verbose 1
  }
  puts "eco round $round: [llength $changed] cells added or resized, [dict size $touched] nets routed anew"
  return [llength $changed]
}

# ROUNDS
extract eco_before
report_corners eco_before
set rounds 0
while {$rounds < 3 && [lsearch -exact -not [failing] 0] >= 0} {
  incr rounds
  if {![eco_round $rounds]} break
  extract eco
}
set antenna_routed [check_antennas -report_file $result/eco_antenna.rpt]
check_placement -verbose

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
set summary [open $result/eco_summary.txt w]
puts $summary "rounds: $rounds"
puts $summary "failing after (setup, hold, electrical): [failing]"
puts $summary "router violations: $markers"
puts $summary "antenna violations: $antenna_routed"
close $summary
