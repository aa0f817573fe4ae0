# CLOCKS
# The speed grade sets the core period and the spine and scan budgets in the environment, in ps.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
set spine_budget 500
if {[info exists ::env(SPINE_BUDGET_PS)]} {
    set spine_budget $::env(SPINE_BUDGET_PS)
}
set scan_budget 500
if {[info exists ::env(PARTITION_SCAN_BUDGET_PS)]} {
    set scan_budget $::env(PARTITION_SCAN_BUDGET_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty exists at the typical corner only, so the macros take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_*}]

# MODE
# Functional mode holds the scan enable low, so the flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# fabric port, die-edge side
set fabric_inputs [get_ports {req_valid req_write req_addr[*]}]
set fabric_outputs [get_ports {req_ready rsp_*}]
set_input_delay {*}$clk_edge -max 430 $fabric_inputs
set_input_delay {*}$clk_edge -min 0 $fabric_inputs
set_output_delay {*}$clk_edge -max 480 $fabric_outputs
set_output_delay {*}$clk_edge -min 0 $fabric_outputs

# update broadcast, search result, fault record and events, spine side
set spine_inputs [get_ports {rst_n upd_*} -filter "direction == input"]
set spine_outputs [get_ports {upd_* flt_* evt_*} -filter "direction == output"]
set_input_delay {*}$clk_edge -max $spine_budget $spine_inputs
set_input_delay {*}$clk_edge -min 0 $spine_inputs
set_output_delay {*}$clk_edge -max $spine_budget $spine_outputs
set_output_delay {*}$clk_edge -min 0 $spine_outputs

# scan chain ends, spine side, whose top wires run to the scan pins on the east end of the spine
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]
