proc miss {text} {
  puts "MISS $text"
  exit 1
}

foreach name {SPACING_DB SPACING_RECORD} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    miss "$name is not set"
  }
}
if {![file exists $::env(SPACING_DB)]} {
  miss "no database $::env(SPACING_DB)"
}
read_db $::env(SPACING_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WIRE RECORD
# A checksum and a count of each routed net's wire shapes, so that two databases can be compared
# across two runs.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_shapes {net} {
  global shape_iterator shape
  set shapes {}
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    set box [$shape getBox]
    set layer [expr {[$shape getType] == 2 ? [[$shape getTechLayer] getName] : {}}]
    lappend shapes [list [$shape getType] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# The metal of a net's wire, layer by layer: each segment, and each via's pad on the routing
# layers below and above its cut, placed at the via's origin.
proc metal_shapes {net} {
  global shape_iterator shape
  set shapes {}
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    switch -- [$shape getType] {
      0 - 1 {
        set via [expr {[$shape getType] == 0 ? [$shape getVia] : [$shape getTechVia]}]
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lappend shapes [list via [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
      2 {
        set box [$shape getBox]
        lappend shapes [list wire [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      default {
        miss "net [$net getName] has a wire shape of type [$shape getType], which is not read"
      }
    }
  }
  return $shapes
}
set record [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set shapes [wire_shapes $net]
    dict set record [$net getName] [list [zlib crc32 $shapes] [llength $shapes]]
  }
}

# With SPACING_BASE unset the run records the base.
if {![info exists ::env(SPACING_BASE)] || $::env(SPACING_BASE) eq {}} {
  set file [open $::env(SPACING_RECORD) w]
  dict for {name entry} $record {
    puts $file "[list $name] $entry"
  }
  close $file
  puts "eco_clock_spacing: [dict size $record] routed nets recorded from $::env(SPACING_DB)"
  exit 0
}

set base [dict create]
if {![file exists $::env(SPACING_BASE)]} {
  miss "no wire record $::env(SPACING_BASE)"
}
set file [open $::env(SPACING_BASE)]
while {[gets $file line] >= 0} {
  if {[catch {lassign $line name checksum count}] || ![string is integer -strict $count]} {
    miss "unread line in $::env(SPACING_BASE): $line"
  }
  dict set base $name [list $checksum $count]
}
close $file
if {[dict size $base] == 0} {
  miss "the wire record $::env(SPACING_BASE) is empty"
}

# REROUTED NETS
set rerouted {}
dict for {name entry} $record {
  if {![dict exists $base $name] || [dict get $base $name] ne $entry} {
    lappend rerouted $name
  }
}
if {[llength $rerouted] == 0} {
  miss "no net of $::env(SPACING_DB) is routed otherwise than in the base, so there is nothing to count"
}

# CLOCK RULES
# The spacing that each clock net keeps, by layer, from its non-default rule. A layer that the
# rule leaves out keeps the layer's own spacing and is not counted.
set spacing [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach layer_rule [$rule getLayerRules] {
    dict set spacing [$net getName] [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
  }
  lappend clock_nets $net
}
set rule_source "non-default rule"
if {[llength $clock_nets] == 0} {
  set rule_source "double the layer's minimum spacing, as no clock net carries a non-default rule"
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        dict set spacing [$net getName] [$layer getName] [expr {2 * [$layer getSpacing]}]
      }
    }
    lappend clock_nets $net
  }
}
if {[llength $clock_nets] == 0} {
  miss "no routed clock net in $::env(SPACING_DB)"
}

# CLOCK METAL BY BIN
set bin [expr {20 * $dbu}]
set bins [dict create]
set widest 0
set clock_shapes 0
foreach net $clock_nets {
  foreach item [metal_shapes $net] {
    lassign $item kind layer x_min y_min x_max y_max
    if {![dict exists $spacing [$net getName] $layer]} {
      continue
    }
    set widest [expr {max($widest, [dict get $spacing [$net getName] $layer])}]
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
      for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
        dict lappend bins "$layer $x $y" [list $net $x_min $y_min $x_max $y_max]
      }
    }
    incr clock_shapes
  }
}
if {$clock_shapes == 0} {
  miss "the clock nets with a rule have no metal on a layer of their rule"
}

# PLACES
# A place is a wire segment or a via pad of a rerouted net within a clock net's rule spacing of
# that clock net's metal (a segment or a via pad) on the same layer, counted once for each shape
# of the rerouted net and each clock net. The clock shapes that such metal comes near are counted
# too, since the router's rule check counts its places by the ruled net's shapes.
set places {}
set clock_hits [dict create]
set rerouted_shapes 0
foreach name $rerouted {
  set net [$block findNet $name]
  foreach item [metal_shapes $net] {
    lassign $item kind layer x_min y_min x_max y_max
    incr rerouted_shapes
    set near [dict create]
    for {set x [expr {($x_min - $widest) / $bin}]} {$x <= ($x_max + $widest) / $bin} {incr x} {
      for {set y [expr {($y_min - $widest) / $bin}]} {$y <= ($y_max + $widest) / $bin} {incr y} {
        if {![dict exists $bins "$layer $x $y"]} {
          continue
        }
        foreach clock [dict get $bins "$layer $x $y"] {
          lassign $clock clock_net clock_x_min clock_y_min clock_x_max clock_y_max
          set clock_name [$clock_net getName]
          if {$clock_name eq $name} {
            continue
          }
          set gap_x [expr {max(0, max($clock_x_min - $x_max, $x_min - $clock_x_max))}]
          set gap_y [expr {max(0, max($clock_y_min - $y_max, $y_min - $clock_y_max))}]
          set gap [expr {hypot($gap_x, $gap_y)}]
          set rule [dict get $spacing $clock_name $layer]
          if {$gap >= $rule} {
            continue
          }
          dict set clock_hits [list $clock_name $layer $clock_x_min $clock_y_min $clock_x_max $clock_y_max] 1
          if {![dict exists $near $clock_name] || $gap < [lindex [dict get $near $clock_name] 0]} {
            dict set near $clock_name [list $gap $rule]
          }
        }
      }
    }
    dict for {clock_name found} $near {
      lassign $found gap rule
      lappend places [format "place %s %s %s (%.3f %.3f) (%.3f %.3f) beside %s, %.3f um against %.3f um" $name $layer \
        $kind [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] \
        [expr {double($y_max) / $dbu}] $clock_name [expr {$gap / $dbu}] [expr {double($rule) / $dbu}]]
    }
  }
}

puts "eco_clock_spacing: [llength $rerouted] nets routed otherwise than in the base, $rerouted_shapes wire segments and via pads"
puts "eco_clock_spacing: [llength $clock_nets] clock nets, $clock_shapes wire segments and via pads, spacing from $rule_source"
foreach place $places {
  puts $place
}
puts "FIGURE respin_clock_spacing [llength $places]"
puts "FIGURE respin_clock_spacing_clock_shapes [dict size $clock_hits]"

# ROUTER'S RULE CHECK
# The router's own rule check of the same database names the places where any metal lies inside
# a non-default rule's spacing. Its count is compared with the clock shapes above by the make
# rule, from this log.
if {![info exists ::env(SPACING_DRC_REPORT)] || $::env(SPACING_DRC_REPORT) eq {}} {
  miss "SPACING_DRC_REPORT is not set"
}
drt::check_drc -output_file $::env(SPACING_DRC_REPORT)

if {[llength $places] > 0} {
  miss "new or rerouted metal lies inside a clock net's non-default spacing at [llength $places]\
    [expr {[llength $places] == 1 ? "place" : "places"}]"
}
