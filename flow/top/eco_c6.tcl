set result $::env(TOP_RESULTS)
set database $::env(ECO_START)
set ::clock_tree_built 1
source [file dirname [info script]]/session.tcl
set block [ord::get_db_block]

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::result/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::result/$name.spef
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Through buffers and inverter pairs back to the cell that drives the net's logic value.
proc logic_source {net} {
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc report_offer_paths {stage} {
  set file [open $::result/${stage}_offer.rpt w]
  foreach corner $::corners {
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -scene $corner \
        -to [get_pins {u_status_crossing.offer$_DFF_P_/D}] -format full_clock_expanded -fields {slew cap} -digits 1]
      puts $file $text
    }
  }
  close $file
  foreach corner $::corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scene $corner \
      -to [get_pins {u_status_crossing.offer$_DFF_P_/D}]] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scene $corner \
      -to [get_pins {u_status_crossing.offer$_DFF_P_/D}]] 0] slack]
    puts [format "%s offer/D %s setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
  }
}

# START
# The routed 1.0 top, timed with its own extracted parasitics.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_corners eco_start
report_offer_paths eco_start

# STATUS OFFER WITHOUT CORE RESET
# The 1.0 netlist loads the offer flop from an AND2 of the taken synchronizer's
# inverted output and the inverted core reset. In the patched RTL the offer
# follows the synchronizer alone, so the flop's D moves to the synchronizer's
# output and the AND2 goes. Nothing else changes.
set offer [find_inst {u_status_crossing.offer$_DFF_P_}]
set taken [find_inst {u_status_crossing.u_sync_taken.stage2$_DFF_P_}]
set core_reset [find_inst {u_core_reset_seq.core_reset$_DFF_P_}]

set offer_d [$offer findITerm D]
set gate_net [$offer_d getNet]
set gate [logic_source $gate_net]
set taken_net [[$taken findITerm QN] getNet]
if {$gate eq "NULL" || ![string match AND2x* [[$gate getMaster] getName]]} {
  error "eco: the offer flop's D is not driven by an AND2"
}
set gate_inputs {}
foreach pin {A B} {
  lappend gate_inputs [[$gate findITerm $pin] getNet]
}
set reset_net [lindex [lmap net $gate_inputs {expr {$net eq $taken_net ? [continue] : $net}}] 0]
if {[lsearch -exact $gate_inputs $taken_net] < 0 || $reset_net eq ""
    || [logic_source $reset_net] ne $core_reset} {
  error "eco: the AND2 at the offer flop does not take the taken synchronizer and the core reset"
}
if {[llength [$gate_net getITerms]] != 2} {
  error "eco: the AND2 at the offer flop has other loads"
}
puts "eco: offer flop [$offer getName], gate [$gate getName] ([[$gate getMaster] getName]), synchronizer net [$taken_net getName], core reset net [$reset_net getName]"

global_route -start_incremental
$offer_d disconnect
$offer_d connect $taken_net
set gate_name [$gate getName]
odb::dbInst_destroy $gate
odb::dbNet_destroy $gate_net
set touched [list $taken_net $reset_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: removed $gate_name, [llength $touched] nets routed anew: [join [lmap net $touched {$net getName}] {, }]"

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/eco_drc.rpt -verbose 1
set antenna_routed [check_antennas -report_file $result/eco_antenna.rpt]
check_placement -verbose

# SUPPLY VIAS
# The grid is the 1.0 grid. The step runs again as in the 1.0 flow and must find nothing to take out.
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
report_offer_paths eco
report_clock_tree eco [partition_latency]
set file [open $result/eco_electrical.rpt w]
puts $file [electrical_report]
close $file
set summary [open $result/eco_summary.txt w]
puts $summary "removed: $gate_name"
puts $summary "nets routed anew: [join [lmap net $touched {$net getName}] {, }]"
puts $summary "router violations: $markers"
puts $summary "antenna violations: $antenna_routed"
close $summary
if {$markers || $antenna_routed} {
  error "eco: $markers router violations, $antenna_routed antenna violations"
}
