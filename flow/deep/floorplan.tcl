set build $::env(LOOKUP_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_32x46 fakeram7_64x21 fakeram7_128x64 fakeram7_256x34 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
source flow/lookup/libraries.tcl
read_verilog $::env(LOOKUP_NETLIST)
link_design atu_lookup
read_sdc $::env(LOOKUP_SDC)

# OUTLINE
# The height holds a record macro over a strip as tall as the level 8 macro with its rows, and
# the width gives 52% utilization. The ratio of the two leaves the top a spine just tall enough
# for its keep-out and gaps; both are derived in the plan. The core keeps two rows and eight
# sites from the die edge, as at 511.
set die_width 157.248
set die_height 124.2
set margin_x 0.432
set margin_y 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# SCAN FLOPS
source flow/scan/swap.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
# Macros sit on the placement grid and on the M4 and M5 track grid, so their M4 pins meet tracks.
set grid_x 0.432
set grid_y 2.16
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc macro_width {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Each macro is found by its master and the generate index in its name: the level of a bound
# macro, the bank of a level 10 or record macro. Names are matched without their escapes.
proc macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master_name match $pattern, one expected"
    }
    return [lindex $found 0]
}
set level6 [macro fakeram_32x46 {g_sram_level\[6\]}]
set level7_low [macro fakeram7_64x21 {g_sram_level\[7\].*u_macro_low}]
set level7_high [macro fakeram7_64x21 {g_sram_level\[7\].*u_macro_high}]
set level8 [macro fakeram7_128x64 {g_sram_level\[8\]}]
set level9 [macro fakeram7_256x34 {g_sram_level\[9\]}]
set level10_low [macro fakeram7_256x34 {g_sram_level\[10\].*g_bank\[0\]}]
set level10_high [macro fakeram7_256x34 {g_sram_level\[10\].*g_bank\[1\]}]
set records {}
foreach bank {0 1 2 3} {
    lappend records [macro fakeram_256x128 "u_record\\.g_macro\\\[$bank\\\]"]
}

# Records stand against the north edge, two at each side edge, with pins facing east on the
# west pair and west on the east pair. The lower half of the table (banks 0 and 1) is on the
# west. The outer macro of each pair keeps a pin channel between it and the inner one. Turned
# upside down, they have their address pins at their foot, near the level 10 compare that forms
# the rank, and their read data near the north edge and the response pins.
set record_width [macro_width fakeram_256x128]
set record_channel 6.048
# Turned over, a macro's M4 pins meet their tracks half a grid step off the grid.
set record_y [expr {[snap_down [expr {$core_top - 84.0 - $grid_y / 2}] $grid_y] + $grid_y / 2}]
set x $core_left
foreach name [lrange $records 0 1] {
    place_macro -macro_name $name -location [list $x $record_y] -orientation R180
    set x [snap_up [expr {$x + $record_width + $record_channel}] $grid_x]
}
set bay_west [expr {$x - $record_channel}]
set x [snap_down [expr {$core_right - $record_width}] $grid_x]
foreach name [lreverse [lrange $records 2 3]] {
    place_macro -macro_name $name -location [list $x $record_y] -orientation MX
    set bay_east $x
    set x [snap_down [expr {$x - $record_channel - $record_width}] $grid_x]
}

# Bound macros stand along the south (spine-side) edge in level order from the west edge,
# levels 6 to 8 under the west records and the 42 um tall levels 9 and 10 in the bay between
# the pairs. Pin edges face each other across a channel that holds the compare, the next
# address and their hold buffers. Macros that meet back to back keep a gap of one halo. The
# last level 10 bank faces the bay, where the rank goes up to the record addresses.
set channel 8.0
set back_gap 1.08
set bound_y [snap_up $core_bottom $grid_y]
set x [snap_up $core_left $grid_x]
place_macro -macro_name $level6 -location [list $x $bound_y] -orientation MY
set x [snap_up [expr {$x + [macro_width fakeram_32x46] + $channel}] $grid_x]
place_macro -macro_name $level7_low -location [list $x $bound_y] -orientation R0
set x [snap_up [expr {$x + [macro_width fakeram7_64x21] + $back_gap}] $grid_x]
place_macro -macro_name $level7_high -location [list $x $bound_y] -orientation MY
set x [snap_up [expr {$x + [macro_width fakeram7_64x21] + $channel}] $grid_x]
place_macro -macro_name $level8 -location [list $x $bound_y] -orientation R0
set x [snap_up [expr {$x + [macro_width fakeram7_128x64] + $back_gap}] $grid_x]
if {$x < $bay_west + 2.0} {
    error "level 9 at $x um would stand under the west records, which end at $bay_west um"
}
place_macro -macro_name $level9 -location [list $x $bound_y] -orientation MY
set x [snap_up [expr {$x + [macro_width fakeram7_256x34] + $channel}] $grid_x]
place_macro -macro_name $level10_low -location [list $x $bound_y] -orientation R0
set x [snap_up [expr {$x + [macro_width fakeram7_256x34] + $back_gap}] $grid_x]
place_macro -macro_name $level10_high -location [list $x $bound_y] -orientation MY

foreach name [concat $records $level6 $level7_low $level7_high $level8 $level9 $level10_low $level10_high] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows within 2 um of a macro are cut, which keeps cells clear of the pin shapes.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# PINS
# The fabric port faces the die edge (north for an unflipped partition), over the bay. The
# spine-side pins take the east end of the south edge, under the east records, so that the
# partitions of the top's second column reach the spine east of the keep-out.
set fabric_pins {}
set spine_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(req|rsp)_} $name]} {
        lappend fabric_pins $name
    } else {
        lappend spine_pins $name
    }
}
set spine_span 24.0
set fabric_start [expr {$bay_west + 4.0}]
set fabric_end [expr {$bay_east - 4.0}]
set spine_pins_start [expr {$core_right - $spine_span}]
set spine_end [expr {$core_right - 1.0}]
set_io_pin_constraint -pin_names $fabric_pins -region top:$fabric_start-$fabric_end
set_io_pin_constraint -pin_names $spine_pins -region bottom:$spine_pins_start-$spine_end
place_pins -hor_layers M4 -ver_layers {M3 M5}

# ROUTING LAYERS
# M1 carries cell pins and rails only. Nothing of the partition goes above M6.
set_routing_layers -signal M2-M6 -clock M2-M6

write_db $build/floorplan.odb
write_def $build/floorplan.def
