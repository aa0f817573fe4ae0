proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::result/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::result/$name.spef
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pin of a signal's buffer tree that stands nearest a point, as its net and place. A port's
# own net counts from the port's pin.
proc nearest_copy {net x y} {
  set best {}
  set best_distance -1
  set queue [list $net]
  while {[llength $queue]} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set places {}
    foreach iterm [$candidate getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] - px py
      lappend places [list $px $py]
    }
    foreach bterm [$candidate getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    }
    foreach place $places {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $candidate $px $py]
        set best_distance $distance
      }
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# CONE COPY
# Each cone (flow/eco_cone.py) is copied from the patched netlist under new names, from the
# registers, partition pins and input buffers where it starts, and the old cone's gates that then
# drive nothing are removed. A start point or a cell that several cones share is made once.
# Returns the added cells, the removed gates and the names of the nets whose pins changed.
proc copy_cones {cones prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  set removed {}
  set touched {}
  set serial 0
  set nets {}
  set copied {}
  foreach cone $cones {
    lassign $cone register root cells stops
    set flop [find_inst $register]
    lassign [$flop getLocation] flop_x flop_y

    # Start points: a register output of the same name, a partition pin or a port. The database
    # may carry such a signal on a tree of buffers, so the new cells take it through a buffer of
    # their own, placed at the pin of that tree nearest the register. The start net then gains
    # one load and almost no wire.
    foreach stop $stops {
      lassign $stop net kind name pin
      if {[dict exists $nets $net]} continue
      switch $kind {
        register - partition {
          set iterm [[find_inst $name] findITerm $pin]
          if {[$iterm getNet] eq "NULL"} {
            error "eco: $name/$pin drives no net in the start database"
          }
          set start_net [$iterm getNet]
        }
        port {
          set start_net [[$block findBTerm $name] getNet]
        }
      }
      lassign [nearest_copy $start_net $flop_x $flop_y] start_net tap_x tap_y
      incr serial
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}_$serial]
      $buffer setLocation $tap_x $tap_y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      [$buffer findITerm A] connect $start_net
      set local [odb::dbNet_create $block ${prefix}_net_start_$serial]
      [$buffer findITerm Y] connect $local
      dict set nets $net $local
      dict set touched [$start_net getName] 1
      dict set touched [$local getName] 1
    }

    # New cells and nets
    foreach cell $cells {
      lassign $cell name master pins
      if {[dict exists $copied $name]} continue
      dict set copied $name 1
      incr serial
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$serial]
      if {$inst eq "NULL"} {
        error "eco: no master $master"
      }
      $inst setLocation $flop_x $flop_y
      $inst setPlacementStatus PLACED
      lappend added $inst
      foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
          dict set nets $net [odb::dbNet_create $block ${prefix}_net_[dict size $nets]]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
        dict set touched [[dict get $nets $net] getName] 1
      }
    }

    # The register's D moves to the new cone
    set d_iterm [$flop findITerm D]
    set old_net [$d_iterm getNet]
    $d_iterm disconnect
    $d_iterm connect [dict get $nets $root]
    puts "eco: [$flop getName] D from [$old_net getName] to [[dict get $nets $root] getName], [llength $cells] cells in its cone"

    # Sweep of the old cone. Two removed gates can share an input net, so a net already
    # destroyed is passed over.
    set queue [list $old_net]
    set gone {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $gone $net]} continue
      if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        dict set gone $net 1
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
      dict set gone $net 1
      odb::dbNet_destroy $net
      foreach input $inputs {
        dict set touched [$input getName] 1
        lappend queue $input
      }
    }
  }
  puts "eco: [llength $added] cone cells and start buffers added, [llength $removed] gates of the old cone removed: [join [lmap item $removed {lindex $item 0}] {, }]"
  return [list $added $removed $touched]
}

# LEGALIZATION
# The fill goes, every start cell is LOCKED, and only the new cells take sites. A new cell whose
# place lies in a fence joins that fence's group, or the legalizer would push it out. Writes each
# new cell's place and move to eco_placed.txt and returns the farthest move in um.
proc legalize_added {added} {
  set block [ord::get_db_block]
  remove_fillers
  set fences {}
  foreach region [$block getRegions] {
    lappend fences [list [$block findGroup [$region getName]] [lindex [$region getBoundaries] 0]]
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group box
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
  set planned {}
  foreach inst $added {
    dict set planned [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moves {}
  set farthest 0.0
  foreach inst $added {
    lassign [dict get $planned [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set move [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set farthest [expr {max($farthest, $move)}]
    lappend moves [format "%-24s %-22s %8.2f %8.2f  moved %6.2f um" [$inst getName] [[$inst getMaster] getName] \
      [um $x1] [um $y1] $move]
  }
  write_lines $::result/eco_placed.txt $moves
  puts [format "eco: new cells legalized, farthest %.2f um from the planned place" $farthest]
  return $farthest
}

# Only the nets that lost or gained a pin lose their wires. Returns their names.
proc destroy_touched_wires {touched} {
  set block [ord::get_db_block]
  set rerouted {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $rerouted
}
