# CLOCKS
# The core clock's period is 12.82 ns (78 MHz). A speed grade sets core_clk_period in a file of
# its own and then reads this one, so that every other line, exception and reason is shared.
if {![info exists core_clk_period]} {
  set core_clk_period 12.82
}
create_clock -name core_clk -period $core_clk_period [get_ports clk]
create_clock -name fabric_clk -period 20.833 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# MODE
# Functional mode holds scan enable and test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] sdd_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Sample bus
set sample_inputs [get_ports {smp_valid smp_first smp_sym smp_data[*]}]
set_input_delay {*}$core_outside -max 5.1 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Report stream
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -max 6.4 $report_inputs
set_input_delay {*}$core_outside -min 0.0 $report_inputs
set_output_delay {*}$core_outside -max 6.4 $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs

# AHB-Lite slave and interrupt
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_outside -max 9.4 $host_inputs
set_input_delay {*}$fabric_outside -min 0.0 $host_inputs
set_output_delay {*}$fabric_outside -max 9.4 $host_outputs
set_output_delay {*}$fabric_outside -min 0.0 $host_outputs

# Scan pins carry nothing in this mode, but the scan flops check their scan data pin whatever
# scan_en holds, so these pins get the report stream's budget, each against the clock of its
# chain: chains 14 and 15 run on the fabric clock.
set fabric_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set scan_inputs [delete_from_list [get_ports {scan_in[*]}] $fabric_scan_inputs]
set scan_outputs [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_outputs]
set_input_delay {*}$core_outside -max 6.4 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 6.4 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_input_delay {*}$fabric_outside -max 6.4 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 6.4 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_outputs

# ASYNCHRONOUS RESET
# rst_n reaches only the clear pins of the core reset synchronizer, so it has no clock. Its
# assertion must still reach both stages within half a core period.
set_max_delay [expr {$core_clk_period / 2.0}] -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized by the two stages, so no hold relation exists at the pin.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Core to fabric paths end at a two-flop synchronizer or at a held register that the fabric
# side loads two or more fabric edges after the synchronized request. One core period bounds
# the skew between data and request.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core paths end at a two-flop synchronizer or at a held register that the core side
# loads two or more core edges after the synchronized request. One core period bounds the skew.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
