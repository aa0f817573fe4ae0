set build $::env(LOOKUP_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(CLASSES_STAGE)

# DESIGN
# A placed database is timed with ideal clocks on the placement estimate; a routed one with its
# extracted parasitics and the built tree, as the flow's own sessions do.
source flow/lookup/libraries.tcl
read_db $build/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set ::clock_tree_built 1
    read_sdc $::env(LOOKUP_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build/$stage.spef
} else {
    read_sdc $::env(LOOKUP_SDC)
    estimate_parasitics -placement
}

# PATH CLASSES
# The search order first: each SRAM level's address, then the records' address from the level
# 10 compare, then the record read data, the ports and the rest.
set classes {}
foreach level {7 8 9 10} {
    lappend classes "address of level $level" [list -to [get_pins "g_sram_level\\\[$level\\\]*u_macro*/addr_in*"]]
}
lappend classes \
    "address of records" [list -to [get_pins u_record*u_macro/addr_in*]] \
    "record read data" [list -from [get_cells u_record*u_macro]] \
    "level 10 read data" [list -from [get_cells "g_sram_level\\\[10\\\]*u_macro"]] \
    "fabric inputs" [list -from [get_ports req_*]] \
    "fabric outputs" [list -to [get_ports {req_ready rsp_*}]] \
    "spine inputs" [list -from [get_ports {upd_* rst_n} -filter "direction == input"]] \
    "spine outputs" [list -to [get_ports {upd_* flt_* evt_*} -filter "direction == output"]] \
    "scan inputs" [list -from [get_ports scan_in*]] \
    "scan outputs" [list -to [get_ports scan_out*]] \
    "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]

set summary [open $build/${stage}_classes.txt w]
foreach {class arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        set line [format "%-22s no path" $class]
    } else {
        set path [lindex $paths 0]
        set line [format "%-22s slack %7.1f ps  %s -> %s" $class [expr {[$path slack] * 1e12}] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    puts $summary $line
    puts $line
}
close $summary
