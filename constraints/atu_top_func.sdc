# CLOCKS
# The speed grade sets the core period and the scan port budgets in the environment, in ps.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
set scan_input_budget 350
if {[info exists ::env(SCAN_INPUT_BUDGET_PS)]} {
    set scan_input_budget $::env(SCAN_INPUT_BUDGET_PS)
}
set scan_output_budget 400
if {[info exists ::env(SCAN_OUTPUT_BUDGET_PS)]} {
    set scan_output_budget $::env(SCAN_OUTPUT_BUDGET_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, so the flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# fabric ports on clk
set fabric_inputs [get_ports {port*_req_valid port*_req_write port*_req_addr[*]}]
set fabric_outputs [get_ports {port*_req_ready port*_rsp_*}]
set_input_delay {*}$clk_edge -max 350 $fabric_inputs
set_input_delay {*}$clk_edge -min 0 $fabric_inputs
set_output_delay {*}$clk_edge -max 400 $fabric_outputs
set_output_delay {*}$clk_edge -min 0 $fabric_outputs

# Scan pins carry the fabric budgets at 1.0 GHz, so the chain ends stay timed with scan_en low.
# The 1.2 GHz grade gives them less (plan, section Speed grade 1.2 GHz). Chains 142 and 143 hold
# the top's pclk flops, so they take pclk.
set pclk_chains {142 143}
set clk_scan_inputs {}
set clk_scan_outputs {}
set pclk_scan_inputs {}
set pclk_scan_outputs {}
for {set chain 0} {$chain < 144} {incr chain} {
    if {$chain in $pclk_chains} {
        lappend pclk_scan_inputs "scan_in\[$chain\]"
        lappend pclk_scan_outputs "scan_out\[$chain\]"
    } else {
        lappend clk_scan_inputs "scan_in\[$chain\]"
        lappend clk_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$clk_edge -max $scan_input_budget [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max $scan_output_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_edge -max $scan_input_budget [get_ports $pclk_scan_inputs]
set_input_delay {*}$pclk_edge -min 0 [get_ports $pclk_scan_inputs]
set_output_delay {*}$pclk_edge -max $scan_output_budget [get_ports $pclk_scan_outputs]
set_output_delay {*}$pclk_edge -min 0 [get_ports $pclk_scan_outputs]

# APB and interrupt on pclk
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports {apb_* irq_fault} -filter "direction == output"]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# RESETS
# rst_n is asynchronous and reaches only its synchronizer. One clk period keeps that wire short, so
# the reset is seen within the same cycle at any corner. Hold has no meaning for an asynchronous pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, bounded to one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLK AND PCLK CROSSINGS
# Every pclk to clk path is a command field, held while its request is high, or the request itself
# into its synchronizer's first stage. Within one clk period the fields are in place a full cycle
# before the synchronized request lets the core sample them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The handshake holds the fields, so hold is not checked across the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Every clk to pclk path is a field of the held status, counter or fault bundle, or its qualifier
# into a synchronizer's first stage. One clk period lands the bundle long before the qualifier has
# passed its two pclk stages, and keeps these wires as short as those of the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The handshake holds the bundle, so hold is not checked across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
