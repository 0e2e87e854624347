source flow/settings.tcl
set_thread_count $thread_count

# The base is the routed database of the frozen design, the edits a Tcl file of odb commands
# that reconnect spare cells, and the result goes to this build's own folder.
foreach name {ECO_BASE_DB ECO_EDITS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set eco_edits $::env(ECO_EDITS)

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db $::env(ECO_BASE_DB)
source $rc_setup
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $extraction_rules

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

# BASE SNAPSHOT
# A metal-only change keeps every cell, its master and its place, so both are recorded here
# and compared after the edits. The pins of each net tell which nets the edits touched.
set block [ord::get_db_block]
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
proc net_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}
set base_cells [cell_record]
set base_nets [net_record]

# EDITS
global_route -start_incremental
source $eco_edits

set changed_cells {}
set eco_cells [cell_record]
foreach name [lsort -unique [concat [dict keys $base_cells] [dict keys $eco_cells]]] {
  if {![dict exists $base_cells $name] || ![dict exists $eco_cells $name]
      || [dict get $base_cells $name] ne [dict get $eco_cells $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  error "the edits added, removed, moved or resized [llength $changed_cells] cells, first [lrange $changed_cells 0 4]"
}

set touched_nets {}
set eco_nets [net_record]
dict for {name pins} $eco_nets {
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
    lappend touched_nets $name
  }
}
puts "eco: [llength $touched_nets] nets touched"

# Wires of a touched net are taken off, so that the router connects its new pins and drops the
# old branches.
foreach name $touched_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
# Every other net keeps its wires, and only the touched nets are routed.
file mkdir $report_dir
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [file join $report_dir eco_antennas.rpt]
global_connect

# SAVE
set eco_db [file join $build_dir 6_final.odb]
write_db $eco_db
write_def [file rootname $eco_db].def

extract_parasitics -ext_model_file $extraction_rules -for_timing
set file [open [file join $report_dir eco_slack.rpt] w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $file "scene $scene"
  foreach side {max min} {
    with_output_to_variable slack [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
    puts $file $slack
  }
}
close $file
