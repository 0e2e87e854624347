source flow/settings.tcl
set_thread_count $thread_count

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $sram_lib
read_db [file join $build_dir 6_route.odb]

# CHECKS
# Placement must be legal. Antenna, router and wiring faults are counted for the run record,
# and sign-off judges them.
file mkdir $report_dir
check_placement
set antenna_nets [check_antennas -report_file [file join $report_dir 6_final_antennas.rpt]]
set drc_report [file join $report_dir 6_final_drc.rpt]
drt::check_drc -output_file $drc_report
set drc_markers 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[regexp -nocase {^\s*violation type} $line]} {
    incr drc_markers
  }
}
close $file
set wiring_faults [check_wiring]

set file [open [file join $report_dir 6_final_checks.rpt] w]
puts $file "antenna violations $antenna_nets"
puts $file "router markers $drc_markers"
puts $file "wiring faults $wiring_faults"
close $file
puts "final checks: $antenna_nets antenna violations, $drc_markers router markers, $wiring_faults wiring faults"

# SAVE
# The DEF is written from the routed database as it stands, ahead of any extraction, which
# drops the router's patches.
set final_db [file join $build_dir 6_final.odb]
write_db $final_db
write_def [file rootname $final_db].def
