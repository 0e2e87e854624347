source flow/settings.tcl
set_thread_count $thread_count

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db [file join $build_dir 5_cts.odb]
source $rc_setup
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells

# SCENES
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set scenes {}
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_cell_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_cell_lib $sram_lib]
  lappend scenes ${mode}_slow ${mode}_fast
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc report_scene_slack {file} {
  global scenes
  foreach scene $scenes {
    puts $file "scene $scene"
    foreach side {max min} {
      with_output_to_variable slack [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
      puts $file $slack
    }
  }
}

# SRAM OUTPUTS AND STRIP SCAN REPEATERS
# Sign-off's extraction read an SRAM output net 5% above the flow's and beyond the view's
# 27.6 fF, so repair holds the outputs to 85% of that. The scan repeaters in the driver strips
# were dont_touch through placement, which kept repair off the long wires that they drive.
set sram_output_load [expr {0.85 * 0.02756}]
foreach mode {func shift} {
  set_mode $mode
  set_max_capacitance $sram_output_load [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == output"]
}
# A buf_4 repeater reached 0.62 ns at the slow corner on a wire of 770 um to the band, so each
# becomes a buf_16, moved within its strip where the larger cell does not fit in place.
source flow/driver_strips.tcl
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set scan_repeaters 0
foreach inst [$strip_block getInsts] {
  if {![string match strip_scan_repeater_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  $inst setPlacementStatus PLACED
  $inst setLocation 0 0
  strip_load_taken
  set place [strip_place_near $x $y [$repeater_master getWidth]]
  if {$place eq {}} {
    error "no room in the strips for a buf_16 at [$inst getName]"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $repeater_master
  strip_place $inst {*}[lrange $place 1 2]
  $inst setDoNotTouch 1
  incr scan_repeaters
}
puts "sram outputs held to [format %.1f [expr {$sram_output_load * 1000}]] fF, $scan_repeaters strip scan repeaters made buf_16,\
  [close_driver_strips] strip blockages"

# GLOBAL ROUTE
# The adjustments belong here and not in placement, because the placer reads them as congestion
# and inflates cells. met1 is cut most, since the rails and the access to the cells' li1 pins
# crowd it; met2 loses tracks only to the vias up from met1 and to the pin band. At 0.45 and
# 0.35 the datapath left one to three gcell edges one track over in each run, each time with
# free tracks for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
file mkdir $report_dir
# A route without overflow writes no report, so the reports of an earlier run are deleted first.
set congestion_report [file join $report_dir 6_congestion.rpt]
file delete $congestion_report [file join $report_dir 6_congestion_first.rpt]
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  error "global routing stopped, so detailed routing was not started: $message (congestion in $congestion_report)"
}

# Each global route stores a marker for each gcell edge over its adjusted capacity, but one that
# finds none leaves the markers of the route before in place, and its report repeats them. The
# markers are cleared ahead of each route that counts, and counted after it.
proc overflow_edges {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}
proc clear_overflow_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}
if {[file exists $congestion_report]} {
  file copy -force $congestion_report [file join $report_dir 6_congestion_first.rpt]
}
puts "global route: [overflow_edges] gcell edges over the adjusted capacity before repair"

# REPAIR AT GLOBAL ROUTE
# Setup goes first and hold last, because setup repair takes out buffers that hold repair adds.
# Sign-off read the worst hold 20 ps below this stage's figure on the same layout, so 50 ps is
# kept in hand. At 100 ps the repair added 1,909 buffers to lift 140 ends that already met hold.
set hold_margin 0.05
global_route -start_incremental
estimate_parasitics -global_routing
# Sign-off extracts the slow corner with maximum RC, above the rules used here: long nets into
# the SRAMs read about 1.3 times the slew seen here. Slew and load keep a margin (percent) on
# every limit. Kept whole on limits tighter than the cells' own, it left the design's 0.5 ns
# unguarded, and sign-off read 0.68 ns on a branch of the scan_en tree.
set slew_margin 40
set cap_margin 10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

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

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
clear_overflow_markers
file delete $congestion_report
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
  error "global routing after repair stopped, so detailed routing was not started: $message (congestion in $congestion_report)"
}

# The incremental route keeps the routes of untouched nets, so an edge that repair filled can
# stay over capacity. All nets are then routed anew, with more rounds against congestion.
if {[overflow_edges] > 0} {
  puts "global route: [overflow_edges] gcell edges over the adjusted capacity after the incremental route"
  clear_overflow_markers
  file delete $congestion_report
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report} message]} {
    error "global routing anew after repair stopped, so detailed routing was not started: $message (congestion in $congestion_report)"
  }
}

# HOT SPOTS
# An edge that stays over after the anew route lies in a knot of cells that the rounds cannot
# route round. The movable cells within a gcell of it get a free site on each side and are
# legalized again, and all nets are routed anew once more.
if {[overflow_edges] > 0} {
  puts "global route: [overflow_edges] gcell edges over the adjusted capacity after the anew route"
  set hot_boxes {}
  set report [open $congestion_report]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> lx ly ux uy]} {
      lappend hot_boxes [lmap value [list [expr {$lx - 6.9}] [expr {$ly - 6.9}] [expr {$ux + 6.9}] [expr {$uy + 6.9}]] {
        ord::microns_to_dbu $value
      }]
    }
  }
  close $report
  if {[llength $hot_boxes] == 0} {
    error "no gcell box read from $congestion_report"
  }
  set hot_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach hot $hot_boxes {
      lassign $hot lx ly ux uy
      if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
        lappend hot_cells [$inst getName]
        break
      }
    }
  }
  puts "global route: [llength $hot_cells] cells spread round [llength $hot_boxes] hot spots"
  set_placement_padding -instances [get_cells $hot_cells] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $hot_cells] -left 0 -right 0
  clear_overflow_markers
  file delete $congestion_report
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report} message]} {
    error "global routing after the hot spots stopped, so detailed routing was not started: $message (congestion in $congestion_report)"
  }
}

# ANTENNAS
# Diodes go in after timing repair, whose new cells and moves route anew. The margin keeps the
# ratios clear of the rule once detailed routing has moved the wires.
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
set file [open [file join $report_dir 6_global_route_slack.rpt] w]
puts $file "stage 6_route before detailed routing, parasitics: global routes"
report_scene_slack $file
close $file

# DRIVER STRIPS
# The blockages over the driver strips come off once the last legalization is done, so that the
# fillers close the wells there too.
source flow/driver_strips.tcl
puts "driver strips: [open_driver_strips] blockages lifted"

# TIE CELL NEIGHBOURS
# Decap cells carry nitride poly cut across their width, so beside conb_1 they break npc.2 as
# logic cells do. The site that the padding kept free on each side of a tie cell gets a fill_1,
# which has none, before the decaps go in.
set block [ord::get_db_block]
set spacer_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set spacer_width [$spacer_master getWidth]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} continue
  set box [$inst getBBox]
  set y [$box yMin]
  foreach x [list [expr {[$box xMin] - $spacer_width}] [$box xMax]] {
    set high [expr {$x + $spacer_width}]
    set free 0
    foreach span [dict get $row_spans $y] {
      if {$x >= [lindex $span 0] && $high <= [lindex $span 1]} {
        set free 1
      }
    }
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $high && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set spacer [odb::dbInst_create $block $spacer_master "tie_spacer_[incr spacers]"]
    $spacer setOrient [$inst getOrient]
    $spacer setLocation $x $y
    $spacer setPlacementStatus PLACED
    dict lappend taken $y [list $x $high]
  }
}
puts "tie cells: $spacers spacers placed beside them"
set_placement_padding -masters $tie_cell -left 0 -right 0

# DECAPS AND FILLERS
# Decap cells go in before detailed routing, because placed afterwards they can break spacing
# to the wires. Filler cells take the gaps that are too narrow for them in the same pass.
filler_placement -prefix FILLER_ {
  sky130_fd_sc_hd__decap_12
  sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
global_connect
check_placement

# DETAILED ROUTE
# Detailed routing starts only from global routes within the adjusted capacity everywhere.
set overflow [overflow_edges]
puts "global route: $overflow gcell edges over the adjusted capacity after repair"
if {$overflow > 0} {
  error "global routing leaves $overflow gcell edges over the adjusted capacity, so detailed routing was not started (congestion in $congestion_report)"
}
set drc_report [file join $report_dir 6_route_drc.rpt]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db [file join $build_dir 6_route.odb]
write_def [file join $build_dir 6_route.def]

set stage_name 6_route
extract_parasitics -ext_model_file $extraction_rules -for_timing
set stage_parasitics extracted
source flow/report_timing.tcl
set file [open [file join $report_dir 6_route_slack.rpt] w]
puts $file "stage 6_route, parasitics: extracted"
report_scene_slack $file
close $file
