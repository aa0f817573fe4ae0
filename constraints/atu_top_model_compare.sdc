# CLOCKS
# Port delays are zero against each clock port's edge, with no derate or uncertainty, so that the
# routed netlist and the timing model are held to the same bare requirement.
# The speed grade sets the core period in the environment, in ps.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]

# CLK PORTS
set_input_delay 0 -clock clk [get_ports {port*_req_valid port*_req_write port*_req_addr[*] rst_n}]
set_output_delay 0 -clock clk [get_ports {port*_req_ready port*_rsp_*}]

# PCLK PORTS
set_input_delay 0 -clock pclk [get_ports apb_* -filter "direction == input"]
set_input_delay 0 -clock pclk [get_ports presetn]
set_output_delay 0 -clock pclk [get_ports {apb_* irq_fault} -filter "direction == output"]

# CROSSINGS
# Paths between the clocks are left out here, since the model drops exceptions between clocks.
set_false_path -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# As in the functional constraints, hold has no meaning for the asynchronous reset pins.
set_false_path -hold -from [get_ports {rst_n presetn}]
