source [file dirname [info script]]/flat_design.tcl

set skew_limit 100.0      ;# ps, over every sink of clk in the hierarchy
set insertion_limit 600.0 ;# ps, from the clk port

# SINKS
# Register clock pins of both levels, and the clock pins of the SRAMs where the register
# list lacks them.
set sinks {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock clk -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] [list $pin $edge]
    }
}
set macros [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1" *]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock == 1"] {
        if {![dict exists $sinks [get_full_name $pin]]} {
            dict set sinks [get_full_name $pin] [list $pin rise]
        }
    }
}
# Seven SRAMs a partition at 511 entries; a derivative gives its own count in CLOCK_SRAMS.
set expected_srams 56
if {[info exists ::env(CLOCK_SRAMS)]} {
    set expected_srams $::env(CLOCK_SRAMS)
}
puts "clock sinks: [dict size $sinks], of them [llength $macros] SRAM clock pins"
if {[llength $macros] != $expected_srams} {
    puts "FAIL [llength $macros] SRAMs found, $expected_srams expected"
    exit 1
}

# ARRIVALS
# Each pin's arrival is taken midway between early and late, so the 5% derates on the
# tree do not count as skew.
set failures $unannotated
set arrivals {}
dict for {name sink} $sinks {
    lassign $sink pin edge
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        puts "FAIL no clk arrival at $name"
        incr failures
        continue
    }
    lappend arrivals [list $name [expr {($late + $early) / 2.0}]]
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

# REPORT
# Per level, so that a partition tree and the top trunk can be told apart.
set report [open $report_dir/clock_tree_$corner.txt w]
foreach item $arrivals {
    lassign $item name time
    set level [expr {[regexp {^(u_lookup\d)/} $name -> instance] ? $instance : "top"}]
    dict lappend levels $level $time
}
puts $report [format "%-10s %6s %9s %9s %9s" level sinks min_ps mean_ps max_ps]
foreach level [lsort [dict keys $levels]] {
    set times [dict get $levels $level]
    puts $report [format "%-10s %6d %9.1f %9.1f %9.1f" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}
puts $report "\nearliest sinks"
foreach item [lrange $arrivals 0 9] {
    puts $report [format "%9.1f  %s" [lindex $item 1] [lindex $item 0]]
}
puts $report "\nlatest sinks"
foreach item [lreverse [lrange $arrivals end-9 end]] {
    puts $report [format "%9.1f  %s" [lindex $item 1] [lindex $item 0]]
}
close $report
report_clock_skew -clocks clk -digits 1 >> $report_dir/clock_tree_$corner.txt

puts [format "clock_tree %s insertion %.1f ps at %s" $corner $insertion [lindex $latest 0]]
puts [format "clock_tree %s skew %.1f ps (earliest %.1f ps at %s)" $corner $skew [lindex $earliest 1] [lindex $earliest 0]]

# LIMITS
# Judged at SS; the FF figures are kept for the record.
if {$corner eq "SS"} {
    if {$insertion > $insertion_limit} {
        puts [format "FAIL insertion delay %.1f ps is above %.0f ps" $insertion $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL skew %.1f ps is above %.0f ps" $skew $skew_limit]
        incr failures
    }
}
if {$failures} {
    puts "clock_tree $corner: FAIL"
    exit 1
}
puts "clock_tree $corner: pass"
