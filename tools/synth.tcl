set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF). Macro views come last because they are in ns.
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach master $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$master.lef
}
flow_source $platform/setRC.tcl

# Plain flops without a scan twin are barred, so that every flop can be swapped for SDFH.
# Latches, scan flops and clock gates are left to the RTL and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# SYNTH_DEFINES is an optional list of NAME=VALUE words, such as the table depth.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top -include rtl {*}$defines {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates placed by the RTL stay, also those whose enable is constant.
set gates [get_cells * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/netlist.v
