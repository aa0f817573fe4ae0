set result $::env(TOP_RESULTS)
set corner $::env(TOP_CORNER)
set corners [list $corner]

# CONSTRAINTS
# The timing model would count the port driver into every arc, which hides hold at the chip,
# so the view is written from a copy of the SDC without its set_driving_cell lines.
set constraints $result/timing_model_$corner.sdc
set source [open $::env(TOP_SDC)]
set copy [open $constraints w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(TOP_SDC) $constraints

# ROUTED DESIGN
set database $result/final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/session.tcl
read_spef $result/final.spef

# VIEW
# One corner is loaded per session, so the view carries its own clock-to-output delays.
write_timing_model -library_name atu_top_$corner -cell_name atu_top $result/atu_top_$corner.lib
