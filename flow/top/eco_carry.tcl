set result $::env(TOP_RESULTS)
set database $::env(ECO_START)
set ::clock_tree_built 1
source [file dirname [info script]]/session.tcl
if {$::env(ECO_SLEW_SDC) ne ""} {
  read_sdc $::env(ECO_SLEW_SDC)
}
set block [ord::get_db_block]
source [file dirname [info script]]/eco_procs.tcl

# START
# The routed top of the release before, timed with its own extracted parasitics.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_corners eco_start

# FAN-IN CONES OF THE CHANGED REGISTERS
# The patch changes the next state of five registers alone: the command crossing's APB-side
# state and request, which no longer return to idle on an APB reset while a command is pending,
# and the register file's two flags that show FLT_* and CNT_*, which a core reset clears in
# place of the APB reset. The cones are copied as one, so the logic and start points that they
# share are made once.
set registers [list {u_cmd_crossing.state[0]$_DFFE_PP_} {u_cmd_crossing.state[1]$_DFFE_PP_} \
  {u_cmd_crossing.request$_DFFE_PP_} {u_apb_regfile.flt_loaded$_DFFE_PP_} {u_apb_regfile.cnt_loaded$_DFFE_PP_}]
set cone_file $result/eco_cones.tcl
exec python3 flow/eco_cone.py $::env(ECO_NETLIST) $cone_file {*}$registers >@ stdout
source $cone_file

global_route -start_incremental
lassign [copy_cones $eco_cones eco_carry] added removed touched

# LEGALIZATION
set farthest [legalize_added $added]

# ROUTING
set rerouted [destroy_touched_wires $touched]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/eco_drc.rpt -verbose 1
set antenna_routed [check_antennas -report_file $result/eco_antenna.rpt]

# SUPPLY VIAS
# The grid is that of the start database. The step runs again as in its flow and must find
# nothing to take out.
source flow/supply_vias.tcl
supply_vias::apply $block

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
puts $summary "cells added: [llength $added]"
puts $summary "cells removed: [llength $removed] ([join [lmap item $removed {lindex $item 0}] {, }])"
puts $summary "nets routed anew: [llength $rerouted]"
puts $summary "new cells farthest from the planned place: [format %.2f $farthest] um"
puts $summary "router violations: $markers"
puts $summary "antenna violations: $antenna_routed"
close $summary
write_lines $result/eco_removed.txt $removed
write_lines $result/eco_rerouted.txt [lsort -dictionary $rerouted]
if {$markers || $antenna_routed} {
  error "eco: $markers router violations, $antenna_routed antenna violations"
}
