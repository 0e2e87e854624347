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
proc wire_record {} {
  set record [dict create]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      set box [$shape getBox]
      lappend shapes [list [$shape getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set record [$net getName] $shapes
  }
  return $record
}
set base_cells [cell_record]
set base_nets [net_record]
set base_wires [wire_record]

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
# Spare gates, tie nets and clock gates carry dont_touch, which forbids new connections, so it
# is lifted around each edit and set again on every spare gate that a patch used. Spare flops
# stay without it, as the clock tree builder needs.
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
    if {[dict get $gates $name kind] ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach drive [dict get $patch drives] {
    lassign $drive label signal spec iterm
    eco_connect $iterm [dict get $signals $signal]
  }
}

# METAL ONLY
proc changed_cells {base_cells} {
  set changed {}
  set cells [cell_record]
  foreach name [lsort -unique [concat [dict keys $base_cells] [dict keys $cells]]] {
    if {![dict exists $base_cells $name] || ![dict exists $cells $name]
        || [dict get $base_cells $name] ne [dict get $cells $name]} {
      lappend changed $name
    }
  }
  return $changed
}
set changed [changed_cells $base_cells]
if {[llength $changed] > 0} {
  eco_fail "the patches added, removed, moved or resized [llength $changed] cells, such as [lrange $changed 0 4]"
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

# HELD WIRES
# The router reroutes the neighbours of new wires, clock trunks among them, whatever their wire
# type or dont_touch. Every other routed net is therefore made special for the detailed route,
# with a copy of its wiring as special wires that the router keeps clear of, and gets its own
# wiring back afterwards. A net with li1, met1 or met2 wiring within half a micron of a pin that
# the patches connect stays free, because a spare's pins were unconnected when that net was
# routed and its wires may shut them in.
set touched [dict create]
foreach name $touched_nets {
  dict set touched $name 1
}
set access_margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set access_layers {li1 met1 met2}
set connected_pins {}
foreach entry $eco_map {
  lassign $entry change name kind inst
  set gate [dict get [lindex $eco_patches [lsearch -index 1 $eco_patches $change]] gates $name]
  dict for {pin signal} [dict get $gate inputs] {
    if {$signal ne "low"} {
      lappend connected_pins [$inst findITerm $pin]
    }
  }
  if {$kind ne "flop"} {
    lappend connected_pins [$inst findITerm [dict get $eco_kinds $kind output]]
  }
}
foreach patch $eco_patches {
  foreach drive [dict get $patch drives] {
    lappend connected_pins [lindex $drive 3]
  }
}
set access_boxes {}
foreach iterm $connected_pins {
  set box [$iterm getBBox]
  lappend access_boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
    [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
}

set held_nets {}
set freed_nets {}
set held_shapes 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set shapes {}
  set free 0
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape getType] == 2 && [[$shape getTechLayer] getName] ni $access_layers} {
      set reach {}
    } else {
      set reach $access_boxes
    }
    foreach access $reach {
      lassign $access x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        set free 1
      }
    }
    switch -- [$shape getType] {
      0 {
        lappend shapes [list via [$shape getVia] {*}[$shape getViaXY]]
      }
      1 {
        lappend shapes [list via [$shape getTechVia] {*}[$shape getViaXY]]
      }
      2 {
        lappend shapes [list segment [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      default {
        eco_fail "net [$net getName] has a wire shape of type [$shape getType], which is not copied"
      }
    }
  }
  if {$free} {
    lappend freed_nets [$net getName]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    lassign $item kind object
    odb::dbSBox_create $swire $object {*}[lrange $item 2 end] NONE
  }
  incr held_shapes [llength $shapes]
  $net setSpecial
  lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held with $held_shapes shapes, [llength $freed_nets] left free beside new pins"

# CLOCK SPACING BANDS
# The router keeps only a layer's own spacing from the held copies, and so lets new wires and
# vias into the wider spacing of a clock net's non-default rule. Each held net with a rule
# therefore gets an obstruction, on the same layer, over the band between the layer's spacing
# and the rule's around every wire segment and via pad of its wiring. A new shape that keeps the
# layer's spacing from the band keeps the rule's from the clock wire. The bands go again before
# the database is written, so no base shape changes.
set bands {}
set banded_nets 0
foreach net $held_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  set widen [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      dict set widen $layer $extra
    }
  }
  incr banded_nets
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    set pads {}
    if {[$shape getType] == 2} {
      set box [$shape getBox]
      lappend pads [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set via [expr {[$shape getType] == 0 ? [$shape getVia] : [$shape getTechVia]}]
      lassign [$shape getViaXY] x y
      foreach via_box [$via getBoxes] {
        lappend pads [list [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
    foreach pad $pads {
      lassign $pad layer x_min y_min x_max y_max
      if {$layer eq "NULL" || ![dict exists $widen $layer]} {
        continue
      }
      set extra [dict get $widen $layer]
      lappend bands [odb::dbObstruction_create $block $layer [expr {$x_min - $extra}] [expr {$y_min - $extra}] \
        [expr {$x_max + $extra}] [expr {$y_max + $extra}]]
    }
  }
}
puts "eco: [llength $bands] clock spacing bands over the wiring of $banded_nets held nets with a non-default rule"

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

foreach band $bands {
  odb::dbObstruction_destroy $band
}
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# CHECKS
# The router's antenna repair may add diodes, which a metal-only change cannot take. Antenna
# faults are counted here and judged by sign-off.
set changed [changed_cells $base_cells]
if {[llength $changed] > 0} {
  eco_fail "the route added, removed, moved or resized [llength $changed] cells, such as [lrange $changed 0 4]"
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $base_status [$inst getName]]
}

set rerouted_nets {}
dict for {name shapes} [wire_record] {
  if {![dict exists $touched $name] && (![dict exists $base_wires $name] || [dict get $base_wires $name] ne $shapes)} {
    lappend rerouted_nets $name
  }
}
dict for {name shapes} $base_wires {
  if {![dict exists $touched $name] && [[$block findNet $name] getWire] eq "NULL"} {
    lappend rerouted_nets $name
  }
}
set file [open [file join $report_dir eco_rerouted_nets.txt] w]
puts $file [join [lsort $rerouted_nets] \n]
close $file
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
puts $file "untouched nets rerouted [llength $rerouted_nets]"
puts $file "antenna violations $antenna_nets"
puts $file "router markers $drc_markers"
puts $file "wiring faults $wiring_faults"
close $file
puts "eco checks: [llength $touched_nets] nets touched, [llength $rerouted_nets] untouched nets rerouted,\
  $antenna_nets antenna violations, $drc_markers router markers, $wiring_faults wiring faults"

# SAVE
# Written before extraction, which drops the router's patches.
set final_db [file join $build_dir 6_final.odb]
write_db $final_db
write_def [file rootname $final_db].def
write_verilog [file rootname $final_db].v

# TIMING
# The same scenes and extraction as the routing stage, so that its slack report is the base's
# side of the comparison.
source $rc_setup
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $extraction_rules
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
extract_parasitics -ext_model_file $extraction_rules -for_timing
set file [open [file join $report_dir eco_slack.rpt] w]
puts $file "stage eco, parasitics: extracted"
foreach scene $scenes {
  puts $file "scene $scene"
  foreach side {max min} {
    with_output_to_variable slack [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
    puts $file $slack
  }
}
close $file
set stage_name eco
set stage_parasitics extracted
source flow/report_timing.tcl

# ELECTRICAL
# A spare is a single-strength cell, and a new net that runs too far breaks the slew or load
# limit. Each violator on a touched net fails the stage.
set eco_electrical 0
set section {}
set file [open $timing_report]
while {[gets $file line] >= 0} {
  if {[regexp {^max (slew|capacitance)$} $line -> section]} {
    continue
  }
  if {$section eq {} || ![regexp {^(\S+)/(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> inst_name pin_name limit value slack]} {
    continue
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    eco_fail "the $section report names $inst_name, which is not in the design"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
    puts "MISS $section at $inst_name/$pin_name on touched net [$net getName]: $value against a limit of $limit"
    incr eco_electrical
  }
}
close $file
puts "eco electrical: $eco_electrical slew or load violations on touched nets"
if {$eco_electrical > 0} {
  eco_fail "$eco_electrical slew or load violations on touched nets"
}
