# CLOCKS
# The tester drives one scan clock into both clock ports.
create_clock -name scan_clk -period 50.0 [get_ports {clk hclk}]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# The tester holds scan enable and test mode high while it shifts.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] sdd_common.sdc]

# PORT BUDGETS
# The tester drives and strobes every pin against the scan clock, with 20 ns on each side.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode}]]
set_input_delay {*}$scan_outside -max 20.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
