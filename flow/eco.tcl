source flow/settings.tcl
set_thread_count $thread_count

foreach name {ECO_BASE_DB ECO_PATCHES ECO_SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    puts "MISS $name is not set"
    exit 1
  }
}
set eco_patch_files $::env(ECO_PATCHES)
set eco_scan_chains $::env(ECO_SCAN_CHAINS)
set eco_map_file [file join $build_dir eco_spares.txt]
file mkdir $report_dir

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# BASE RECORD
# Every cell keeps its master, place and orientation. The pins of each net show afterwards
# which nets the patches touched.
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

# SPARE CHOICE
source flow/eco_spares.tcl

# LOCK
# Nothing may move. Each cell is locked for the stage, and its own status comes back before
# the database is written.
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

# EDITS
# Spares, tie nets and clock gates carry dont_touch, which forbids new connections, so it is
# lifted around each edit and set again on every spare that a patch used.
proc eco_connect {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
}

global_route -start_incremental

set spare_of [dict create]
foreach entry $eco_map {
  lassign $entry change name kind inst
  dict set spare_of $change $name $inst
}
foreach patch $eco_patches {
  set change [dict get $patch change]
  set gates [dict get $patch gates]

  # Output nets first, so that gates may read each other in any order.
  set signals [dict get $eco_tap_nets $change]
  foreach name [dict get $patch order] {
    set kind [dict get $gates $name kind]
    set inst [dict get $spare_of $change $name]
    set pin [$inst findITerm [dict get $eco_kinds $kind output]]
    if {$kind eq "flop"} {
      dict set signals $name [$pin getNet]
      continue
    }
    set net_name "${change}_$name"
    if {[$block findNet $net_name] ne "NULL"} {
      eco_fail "$change: net $net_name is in the base already"
    }
    set net [odb::dbNet_create $block $net_name]
    eco_connect $pin $net
    dict set signals $name $net
  }

  foreach name [dict get $patch order] {
    set inst [dict get $spare_of $change $name]
    dict for {pin signal} [dict get $gates $name inputs] {
      if {$signal ne "low"} {
        eco_connect [$inst findITerm $pin] [dict get $signals $signal]
      }
    }
    $inst setDoNotTouch 1
  }
  foreach drive [dict get $patch drives] {
    lassign $drive reference signal
    eco_connect [eco_pin $reference] [dict get $signals $signal]
  }
}

# METAL ONLY
set changed_cells {}
set eco_cells [cell_record]
foreach name [lsort -unique [concat [dict keys $base_cells] [dict keys $eco_cells]]] {
  if {![dict exists $base_cells $name] || ![dict exists $eco_cells $name]
      || [dict get $base_cells $name] ne [dict get $eco_cells $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  eco_fail "the patches added, removed, moved or resized [llength $changed_cells] cells, such as [lrange $changed_cells 0 4]"
}

set touched_nets {}
set eco_nets [net_record]
dict for {name pins} $eco_nets {
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
    lappend touched_nets $name
  }
}
set file [open [file join $report_dir eco_touched_nets.txt] w]
puts $file [join $touched_nets \n]
close $file
puts "eco: [llength $touched_nets] nets touched"

# Only the touched nets lose their wires, so that the router joins their new pins and drops the
# branches to pins that left them.
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
# Antenna faults are counted here and judged by sign-off. No diode may be added, because a
# diode is a new cell.
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $base_status [$inst getName]]
}
check_placement
set antenna_nets [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
set drc_report [file join $report_dir eco_drc.rpt]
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
set file [open [file join $report_dir eco_checks.rpt] w]
puts $file "nets touched [llength $touched_nets]"
puts $file "antenna violations $antenna_nets"
puts $file "router markers $drc_markers"
puts $file "wiring faults $wiring_faults"
close $file
puts "eco checks: [llength $touched_nets] nets touched, $antenna_nets antenna violations, $drc_markers router markers, $wiring_faults wiring faults"

# SAVE
set final_db [file join $build_dir 6_final.odb]
write_db $final_db
write_def [file rootname $final_db].def
write_verilog [file rootname $final_db].v
