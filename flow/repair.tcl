source flow/settings.tcl
set_thread_count $thread_count

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db [file join $build_dir 6_route.odb]
source $rc_setup
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells

# SCENES
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_cell_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_cell_lib $sram_lib]
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# REPAIR ON THE ROUTED DESIGN
# Repair before detailed routing works on estimated wires. On extracted wires the slew at some
# SRAM inputs and on a branch of the scan_en tree came out above their limits, so the last
# violations are mended here, each round routed and extracted again. The case on scan_en is
# lifted, so that its tree counts as a switching net, as it does in shift mode; test_mode keeps
# its case, because lifted it would time the reset bypass as a functional path. The slew
# margin covers sign-off's maximum RC, and the SRAM inputs keep their limit whole.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -hold_margin 0.03 \
  -extract_args [list -ext_model_file $extraction_rules] \
  -design_args {-slew_margin 20 -cap_margin 10 -spare_tight_limits} \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# SAVE
write_db [file join $build_dir 6_repair.odb]

set stage_name 6_repair
extract_parasitics -ext_model_file $extraction_rules -for_timing
set stage_parasitics extracted
source flow/report_timing.tcl
