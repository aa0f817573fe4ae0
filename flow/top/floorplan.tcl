set platform $::env(PLATFORM_DIR)
set result $::env(TOP_RESULTS)

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LOOKUP_LEF)
read_verilog $::env(TOP_NETLIST)
link_design atu_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# OUTLINE
# The partition outline is taken from its abstract, so a resize needs no edit here.
set lookup [[ord::get_db] findMaster atu_lookup]
set part_w [um [$lookup getWidth]]
set part_h [um [$lookup getHeight]]

# Margin and channels are whole multiples of 0.144 um, the common pitch of the
# M3 and M5 tracks that carry the partition pins, so every partition origin
# lies on the routing grid. The pins are all on vertical layers, so the
# partitions need no such step in y.
set margin 8.064                              ;# die edge to partition, port buffers
set channel 10.08                             ;# between partition columns
set gap 10.0                                  ;# routing gap above and below the keep-out
# A larger unit takes a taller keep-out (TOP_KEEPOUT_HEIGHT), so that its width still leaves
# the second column's spine-side pins east of it.
set keepout_h 44.0
if {[info exists ::env(TOP_KEEPOUT_HEIGHT)]} {
  set keepout_h $::env(TOP_KEEPOUT_HEIGHT)
}

set die_w [expr {2 * $margin + 4 * $part_w + 3 * $channel}]
set spine [expr {$keepout_h + 2 * $gap}]
set die_h [expr {2 * $margin + 2 * $part_h + $spine}]

# Keep the die at 2:1 by giving spare height to the spine, or spare width to
# the east and west margins.
set margin_x $margin
if {$die_w > 2 * $die_h} {
  set spine [expr {$spine + $die_w / 2 - $die_h}]
  set die_h [expr {$die_w / 2}]
} elseif {$die_w < 2 * $die_h} {
  set margin_x [expr {$margin + ($die_h * 2 - $die_w) / 2}]
  set die_w [expr {$die_h * 2}]
}
set spine_lo [expr {$margin + $part_h}]
set spine_hi [expr {$spine_lo + $spine}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 1.0 1.0 [expr {$die_w - 1.0}] [expr {$die_h - 1.0}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# North row unflipped, port pins to the north edge. South row mirrored about x,
# so its port pins face the south edge and its spine-side pins face the spine.
set columns {}
for {set col 0} {$col < 4} {incr col} {
  lappend columns [expr {$margin_x + $col * ($part_w + $channel)}]
}
foreach inst [lsort -dictionary [get_cells u_lookup*]] {
  set name [get_full_name $inst]
  regexp {u_lookup(\d+)$} $name -> port
  set x [lindex $columns [expr {$port % 4}]]
  if {$port < 4} {
    place_macro -macro_name $name -location [list $x $spine_hi] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $margin] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# TSV KEEP-OUT
# About 6% of the die, centred on the channel between the first and second
# columns and in height on the spine.
set keepout_w [expr {round(0.06 * $die_w * $die_h / $keepout_h)}]
set keepout_cx [expr {[lindex $columns 1] - $channel / 2}]
set keepout_x1 [expr {$keepout_cx - $keepout_w / 2.0}]
set keepout_x2 [expr {$keepout_cx + $keepout_w / 2.0}]
set keepout_y1 [expr {$spine_lo + ($spine - $keepout_h) / 2}]
set keepout_y2 [expr {$keepout_y1 + $keepout_h}]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]

odb::dbBlockage_create $block [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
}

# RESERVED M7 TRACKS
# Every fourth M7 track over the whole die is held for the chiplet's die-level routes.
set m7 [$tech findLayer M7]
set m7_half [expr {[$m7 getWidth] / 2}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
for {set i 0} {$i < [llength $m7_tracks]} {incr i 4} {
  set x [lindex $m7_tracks $i]
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] 0 [expr {$x + $m7_half}] [dbu $die_h]
}

# ROWS AND TAPS
# cut_rows only sees macros, so rows are split here before the taps go in. The
# cut spans the whole spine beside the keep-out, so the gaps carry no rails or
# supply vias and keep every M2, M4 and M6 track for signals.
set cut_x1 [dbu $keepout_x1]
set cut_x2 [dbu $keepout_x2]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $spine_lo] || [$box yMin] >= [dbu $spine_hi]} continue
  set site [$row getSite]
  set site_w [$site getWidth]
  lassign [$row getOrigin] x0 y0
  set x_end [$box xMax]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x1 - $x0) / $site_w}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $site_w
  }
  set east_x [expr {$x0 + (($cut_x2 - $x0 + $site_w - 1) / $site_w) * $site_w}]
  set east_sites [expr {($x_end - $east_x) / $site_w}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east_sites $site_w
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 1

# PINS
# Each port sits over its partition, west to east, on the die edge that the partition's port pins face.
# A build that must drop into the place of a laid-out top (TOP_PINS_DEF) copies that top's pins
# shape for shape, since the pin placer follows the netlist and would move them.
if {![info exists ::env(TOP_PINS_DEF)]} {
  for {set port 0} {$port < 8} {incr port} {
    set x1 [lindex $columns [expr {$port % 4}]]
    set x2 [expr {$x1 + $part_w}]
    set edge [expr {$port < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names [get_ports port${port}_*] -region $edge:$x1-$x2
  }
  set_io_pin_constraint -pin_names [get_ports {apb_* irq_fault pclk rst_n presetn}] -region left:$spine_lo-$spine_hi
  set_io_pin_constraint -pin_names [get_ports scan_*] -region right:$spine_lo-$spine_hi
  set clk_x1 [expr {[lindex $columns 2] - $channel}]
  set clk_x2 [lindex $columns 2]
  set_io_pin_constraint -pin_names [get_ports clk] -region top:$clk_x1-$clk_x2
  place_pins -hor_layers M4 -ver_layers M5
} else {
  set channel [open $::env(TOP_PINS_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDefUnits]} {
    error "pins: $::env(TOP_PINS_DEF) is not in the block's DEF units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "pins: $::env(TOP_PINS_DEF) has no PINS section"
  }
  set pin_pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pins_text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $::env(TOP_PINS_DEF) is not a port of this netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set ports [llength [$block getBTerms]]
  if {$copied != $ports} {
    error "pins: $copied pins copied from $::env(TOP_PINS_DEF) for $ports ports"
  }
  puts "pins: $copied copied from $::env(TOP_PINS_DEF)"
}

puts [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_w $die_h $spine_lo $spine_hi]
puts [format "keep-out %.3f %.3f %.3f %.3f um, %.2f%% of the die" {*}$keepout \
  [expr {100.0 * $keepout_w * $keepout_h / ($die_w * $die_h)}]]

# SCAN FLOPS
source flow/scan/swap.tcl

write_db $result/floorplan.odb
write_def $result/floorplan.def
