source flow/settings.tcl
set_thread_count $thread_count

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db [file join $build_dir 4_place.odb]
source $rc_setup
# With the extraction rules loaded, estimates foretell the extracted wires. Without them the
# clock tree read about 0.3 ns slow and its fabric root 0.25 ns fast against extraction.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
set_dont_use $dont_use_cells

# SCENES
# Both modes are loaded before the tree is built, so that the tree and the repairs see the
# shift-mode paths too. The SRAM has a typical view only, so both corners time it from that
# view and the SDC derates it.
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_cell_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_cell_lib $sram_lib]
}

# SPARE FLOPS
# A spare flop under dont_touch stops the tree builder, so none may keep it here.
set freed_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_flop$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr freed_flops
  }
}
puts "spare flops freed of dont_touch: $freed_flops"

# CLOCK TREES
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# Port budgets count from the mean register arrival, so the skew that the builder would
# otherwise spend on timing is bounded. It gives every SRAM clock pin a leaf buffer of the
# register tree, so the SRAMs are balanced with their registers and need no tree of their own.
set clock_max_skew 0.25
# Sign-off bounds the clock pin slew at the typical corner, about 1.45 times faster than the
# slow corner that the tree is built at. The builder's own aim left a few leaves over that bound.
set clock_sink_slew 0.19
# The spare flops in the driver strips need their leaf buffers beside them, so the strips are
# open while the tree is built and legalized. Tree buffers that land in a strip are then fixed
# there, and the strips closed again.
source flow/driver_strips.tcl
open_driver_strips
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew
detailed_placement
set strip_clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [strip_row_at [$inst getBBox]] ne {}} {
    $inst setPlacementStatus FIRM
    incr strip_clock_buffers
  }
}
puts "driver strips: $strip_clock_buffers tree buffers fixed in the strips, [close_driver_strips] blockages"
file mkdir $report_dir
report_cts -out_file [file join $report_dir 5_cts_tree.rpt]

# FABRIC TREE DELAY
# In shift mode scan_clk drives both trees, so the crossings and the fabric port registers are
# timed against the core tree. The tree builder balances each clock net on its own, which leaves
# the fabric tree about 4 ns early at the slow corner. Delay cells go in at its root until its
# mean register arrival meets that of the core tree. clkdlybuf4s50 scales from the slow to the
# fast corner much as the tree buffers do, so the two stay close at the fast corner too.
set ::clock_tree_built 1
# The functional mode goes last, since the arrivals below are measured on its clocks.
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set fabric_port [[ord::get_db_block] findBTerm hclk]
set fabric_net_name [[$fabric_port getNet] getName]
set fabric_port_box [$fabric_port getBBox]
set fabric_delay_location [list [ord::dbu_to_microns [$fabric_port_box xMin]] \
  [expr {[ord::dbu_to_microns [$fabric_port_box yMax]] + 2 * $core_margin}]]
set core_arrival [mean_clock_arrival core_clk func_slow]
set fabric_gap [expr {$core_arrival - [mean_clock_arrival fabric_clk func_slow]}]

# A clock buffer goes in first, so that it drives the tree's root buffer: the slow edge of a
# delay cell there broke the slew limit (0.65 ns at the slow corner in run r05). Each later
# cell goes in between the port and the cells before it.
insert_buffer -net [get_nets $fabric_net_name] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
  -buffer_name fabric_clock_root -net_name fabric_clock_root -location $fabric_delay_location
estimate_parasitics -placement
set fabric_gap [expr {$core_arrival - [mean_clock_arrival fabric_clk func_slow]}]

# Coarse cells go in while a whole stage fits the gap, fine ones to within half a stage. The
# stage delays are first guesses at the slow corner and are measured at each step.
set fabric_delay_cells 0
foreach {delay_cell stage_delay share} {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.8 1.0
  sky130_fd_sc_hd__clkbuf_2 0.25 0.5
} {
  while {$fabric_gap > $share * $stage_delay} {
    if {[incr fabric_delay_cells] > 30} {
      error "the fabric tree is still [format %.3f $fabric_gap] ns ahead after 30 delay cells"
    }
    insert_buffer -net [get_nets $fabric_net_name] -buffer_cell $delay_cell \
      -buffer_name fabric_clock_delay -net_name fabric_clock_delay -location $fabric_delay_location
    estimate_parasitics -placement
    set gap [expr {$core_arrival - [mean_clock_arrival fabric_clk func_slow]}]
    set stage_delay [expr {$fabric_gap - $gap}]
    set fabric_gap $gap
    if {$stage_delay <= 0.0} {
      error "a $delay_cell in the fabric clock root delayed nothing"
    }
  }
}
puts [format "fabric tree: %d delay cells, %.3f ns from the core tree at the slow corner" \
  $fabric_delay_cells $fabric_gap]
puts [format "fabric tree: %.3f ns from the core tree at the fast corner" \
  [expr {[mean_clock_arrival core_clk func_fast] - [mean_clock_arrival fabric_clk func_fast]}]]

# PORT BUDGETS
# The budgets count from the mean register arrival, which exists only now.
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# REPAIR
# Setup goes first and hold last, because setup repair takes out buffers that hold repair adds.
estimate_parasitics -placement
# Sign-off extracts the slow corner with maximum RC, above the rules used here: long nets into
# the SRAMs read about 1.3 times the slew seen here. Slew and load keep a margin (percent) on
# every limit. Kept whole on limits tighter than the cells' own, it left the design's 0.5 ns
# unguarded, and sign-off read 0.68 ns on a branch of the scan_en tree.
set slew_margin 40
set cap_margin 10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin

# SCAN ENABLE AND TEST MODE TREES
# Both modes hold scan_en and test_mode constant, so timing repair sees no slew on their trees
# and shrinks the buffers there as if they were idle. The case is lifted while repair_design
# mends their slew, and the constraints are then read again.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement

# SAVE
set cts_db [file join $build_dir 5_cts.odb]
write_db $cts_db
write_def [file rootname $cts_db].def

set file [open [file join $report_dir 5_cts_slack.rpt] w]
puts $file "stage 5_cts, parasitics: placement"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $file "scene $scene"
  foreach side {max min} {
    with_output_to_variable slack [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
    puts $file $slack
  }
}
close $file

set stage_name 5_cts
source flow/report_timing.tcl
