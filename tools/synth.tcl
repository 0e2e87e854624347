source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# LIBRARIES
# The slow corner comes first, since it sets the units, and the SRAM view comes last.
read_liberty -dont_use $dont_use_cells $slow_cell_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# DESIGN
read_rtl -top $design_name {*}$::env(RTL_FILES)
set_reset_inputs $reset_ports
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high [list $tie_cell $tie_high_pin] -low [list $tie_cell $tie_low_pin]

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $func_sdc

# Layout and scan cost time that synthesis does not see, so synthesis works to a late derate
# 5% above that of the constraints.
set_timing_derate -late 1.10 -cell_delay

# KEPT CELLS
# A clock gate whose enable turns out constant would be swept without dont_touch. Spare cells,
# if the source has any, stay as well.
set clock_gates {}
set spare_cells {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  } elseif {[string match *spare* [get_full_name $cell]]} {
    lappend spare_cells $cell
  }
}
foreach cells [list $clock_gates $spare_cells] {
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}
puts "kept: [llength $clock_gates] clock gates, [llength $spare_cells] spare cells"

# SYNTHESIS
synthesize -stages [file join $build_dir synth_stages]

# REPORTS
report_results > [file join $report_dir 1_synth_results.txt]
report_estimate > [file join $report_dir 1_synth_estimate.txt]
report_cell_usage > [file join $report_dir 1_synth_cells.txt]
report_design_area > [file join $report_dir 1_synth_area.txt]
report_checks -path_count 20 -group_path_count 5 > [file join $report_dir 1_synth_timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 1_synth_limits.txt]

write_netlist $synth_netlist
