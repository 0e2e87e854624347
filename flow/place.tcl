source flow/settings.tcl
set_thread_count $thread_count

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $sram_lib
read_db $pdn_db
read_sdc $func_sdc
source $rc_setup
set_dont_use $dont_use_cells

# SCAN FLOPS
source flow/scan.tcl
swap_scan_flops

# SRAM INPUT DRIVERS
source flow/driver_strips.tcl
source flow/sram_drivers.tcl
puts "driver strips: [close_driver_strips] blockages"

# GLOBAL PLACEMENT
# Global-route layer adjustments belong to the routing stage alone, because the placer reads
# them as congestion and inflates cells. The placer therefore judges routes against every
# track, while the router later keeps 55% of met1 and 65% of met2, so cells are swollen where
# routes reach 70% of the tracks. At a density of 0.6 the datapath in the centre column and
# the south band overflowed the router's capacity on 67 to 350 gcell edges; 0.8 left one or
# two, and 0.6 swelled the datapath until it overflowed again.
set place_density 0.50
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density -routability_target_rc_metric 0.7

# SPARES
# Spares go in after global placement, so that each spare flop can join the clock domain of
# the logic around it.
open_driver_strips
source flow/spares.tcl

# SCAN CHAINS
set scan_chain_file [file join $build_dir scan_chains.txt]
stitch_scan_chains $scan_chain_file
puts "driver strips: [repeat_strip_scan 60.0] scan repeaters"
if {$strip_scan_enable_span > 0} {
  puts "driver strips: [buffer_strip_scan_enable $strip_scan_enable_span] scan enable buffers"
}
puts "driver strips: [close_driver_strips] blockages with the spares and scan repeaters"

# REPAIR
# scan_en is held at 0 by case analysis in the functional mode, and repair leaves a constant
# net alone, so the case is lifted while repair builds the scan_en tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

set scan_enable [[ord::get_db_block] findBTerm scan_en]
set enable_loads [llength [[$scan_enable getNet] getITerms]]
puts "scan_en drives $enable_loads pins after repair"

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement

# A flop that global placement left in a channel beside a strip can be legalized hundreds of
# microns away from the spare flop that feeds its scan data, so the level may look for the
# repeaters again on the legal placement.
if {$strip_scan_recheck} {
  set late_repeaters [repeat_strip_scan 60.0]
  puts "driver strips: $late_repeaters scan repeaters after legalization"
  if {$late_repeaters > 0} {
    puts "driver strips: [close_driver_strips] blockages with the late scan repeaters"
    detailed_placement
    check_placement
  }
}

# SAVE
set place_db [file join $build_dir 4_place.odb]
write_db $place_db
write_def [file rootname $place_db].def

set stage_name 4_place
source flow/report_timing.tcl
