# Timing of a stage at the slow corner, with the derates and uncertainty of the functional
# mode. The calling stage sets stage_name, and may set stage_parasitics to placement,
# global_routing or extracted (its own extraction); otherwise wires count once most cells
# are placed.
source $rc_setup
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
if {![info exists stage_parasitics]} {
  set logic_cells 0
  set placed_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr logic_cells
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
  set stage_parasitics [expr {$placed_cells > $logic_cells / 2 ? "placement" : "none"}]
}
if {$stage_parasitics in {placement global_routing}} {
  estimate_parasitics -$stage_parasitics
}

file mkdir $report_dir
set timing_report [file join $report_dir ${stage_name}_timing.rpt]
set report [open $timing_report w]
puts $report "stage $stage_name, corner $slow_corner, mode func, parasitics: $stage_parasitics"
close $report
report_worst_slack -max -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $timing_report
check_setup -verbose >> $timing_report
puts "timing report: $timing_report"
unset stage_parasitics
