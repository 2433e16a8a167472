# Synthesis of D0's patch at the top. Its inputs come from registers of the routed netlist and its outputs go to
# registers there, so each side takes half of the core period.
set period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1081.1}]
create_clock -name clk -period $period [get_ports clk]
set_input_delay [expr {0.5 * $period}] -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay [expr {0.5 * $period}] -clock clk [all_outputs]
