source [file dirname [info script]]/flat_design.tcl

# PATH CLASSES
# The worst path of each class that the speed grade's budgets are derived from. Partition
# cells carry the instance name and one slash, so a pattern on the full name picks a level.
proc matching {pins pattern} {
    set found {}
    foreach pin $pins {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}
proc not_matching {pins pattern} {
    set found {}
    foreach pin $pins {
        if {![string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set lookup_clock_pins [matching $clock_pins u_lookup*]
set lookup_data_pins [matching $data_pins u_lookup*]
set top_clock_pins [not_matching $clock_pins u_lookup*]
set top_data_pins [not_matching $data_pins u_lookup*]
set broadcast_clock_pins [matching $top_clock_pins u_update_broadcast*]
set sram_address_pins [get_pins -quiet u_lookup*/*u_macro/addr_in*]
set lookup_inputs [get_pins -filter "direction == input && name != clk" u_lookup*/*]
set lookup_outputs [get_pins -filter "direction == output" u_lookup*/*]
set fabric_inputs [get_ports {port*_req_valid port*_req_write port*_req_addr[*]}]
set fabric_outputs [get_ports {port*_req_ready port*_rsp_*}]

set classes [list \
    "partition internal" [list -from $lookup_clock_pins -to $lookup_data_pins] \
    "partition SRAM address" [list -to $sram_address_pins] \
    "fabric input to partition" [list -from $fabric_inputs] \
    "partition to fabric output" [list -to $fabric_outputs] \
    "top into partition (spine)" [list -from $top_clock_pins -through $lookup_inputs -to $lookup_data_pins] \
    "partition out to top (spine)" [list -from $lookup_clock_pins -through $lookup_outputs -to $top_data_pins] \
    "top internal" [list -from $top_clock_pins -to $top_data_pins] \
    "update broadcast" [list -from $broadcast_clock_pins -to $lookup_data_pins] \
    "pclk to clk crossing" [list -from [get_clocks pclk] -to [get_clocks clk]] \
    "clk to pclk crossing" [list -from [get_clocks clk] -to [get_clocks pclk]] \
    "scan input in func" [list -from [get_ports scan_in*]] \
    "scan output in func" [list -to [get_ports scan_out*]] \
]

set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set summary [open $report_dir/classes_${mode}_$corner.txt w]
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach {class arguments} $classes {
        set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            set line [format "%-6s %-3s %-6s %-30s no path" $mode $corner $check $class]
        } else {
            set path [lindex $paths 0]
            set start [$path startpoint]
            set line [format "%-6s %-3s %-6s %-30s slack %8.1f ps  arrival %7.1f ps  %s -> %s" $mode $corner $check \
                $class [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] \
                [get_full_name $start] [get_full_name [$path pin]]]
            report_checks {*}$arguments -path_delay $side -group_path_count 1 -format full_clock_expanded \
                -digits 1 >> $report_dir/classes_${check}_${mode}_$corner.rpt
        }
        puts $summary $line
        puts $line
    }
}
close $summary
puts "path_classes $mode $corner: done"
