set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
set report_dir $::env(COMPARE_REPORTS)
file mkdir $report_dir

# DESIGN
# The routed netlists flat with their parasitics, or the top's timing model alone.
if {$view eq "flat"} {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) func
    set ::env(FLAT_SDC) $::env(COMPARE_SDC)
    set ::env(FLAT_REPORTS) $report_dir
    source [file dirname [info script]]/flat_design.tcl
} else {
    define_corners $corner
    read_liberty $::env(COMPARE_LIB)

    # A wrapper that ties every pin of the model to a port of the same name, buses kept whole.
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins atu_top/*] {
        set name [get_name $pin]
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict set directions $name [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
        if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
            dict set widths $name $bit
        }
    }
    set netlist $report_dir/atu_top_model_$corner.v
    set channel [open $netlist w]
    puts $channel "module atu_top_model ([join [dict keys $widths] {, }]);"
    dict for {name high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  atu_top u_model ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $netlist
    link_design atu_top_model
    read_sdc $::env(COMPARE_SDC)

    # The view's arcs run from the clock port, so its clocks are propagated as in the flat design.
    set_propagated_clock [all_clocks]
}

# PORT GROUPS
set groups [dict create \
    fabric_inputs {-from {port*_req_valid port*_req_write port*_req_addr[*]}} \
    fabric_outputs {-to {port*_req_ready port*_rsp_*}} \
    apb_inputs {-from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}} \
    apb_outputs {-to {apb_pready apb_prdata[*] apb_pslverr irq_fault}} \
    resets {-from {rst_n presetn}}]
set summary [open $report_dir/${view}_$corner.txt w]
dict for {group selection} $groups {
    lassign $selection side patterns
    set ports [get_ports -quiet $patterns]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set slack [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
        } else {
            set slack none
        }
        puts $summary "$corner $group $check $slack"
        puts "$view $corner $group $check $slack"
    }
}
close $summary
puts "model_compare $view $corner: done"
