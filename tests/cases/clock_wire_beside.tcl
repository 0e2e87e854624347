foreach name {CASE_DB CASE_NET CASE_LAYER CASE_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    puts "MISS $name is not set"
    exit 1
  }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $::env(CASE_LAYER)]
set net [$block findNet $::env(CASE_NET)]
if {$layer eq "NULL" || $net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "MISS no layer $::env(CASE_LAYER) or no routed net $::env(CASE_NET)"
  exit 1
}

# CLOCK SEGMENT
# The longest segment on the layer among the clock nets with a non-default rule.
set best {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach clock [$block getNets] {
  set rule [$clock getNonDefaultRule]
  if {[$clock getSigType] ne "CLOCK" || $rule eq "NULL" || [$clock getWire] eq "NULL"} {
    continue
  }
  $shape_iterator begin [$clock getWire]
  while {[$shape_iterator next $shape]} {
    if {[$shape getType] != 2 || [$shape getTechLayer] ne $layer} {
      continue
    }
    set box [$shape getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {$best eq {} || $length > [lindex $best 0]} {
      set spacing [[$rule getLayerRule $layer] getSpacing]
      set best [list $length [$clock getName] $spacing [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$best eq {}} {
  puts "MISS no clock net with a rule has a segment on $::env(CASE_LAYER)"
  exit 1
}
lassign $best length clock_name spacing x_min y_min x_max y_max

# MOVED WIRE
# The net's wire is replaced by one segment along the clock segment, half the rule's spacing
# away from it, on the manufacturing grid.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set width [$layer getWidth]
set gap [expr {$spacing / 2}]
proc on_grid {value} {
  global grid
  return [expr {($value + $grid - 1) / $grid * $grid}]
}
if {$x_max - $x_min >= $y_max - $y_min} {
  set centre [on_grid [expr {$y_max + $gap + $width / 2}]]
  set points [list [on_grid [expr {$x_min + $width}]] $centre [on_grid [expr {$x_max - 2 * $width}]] $centre]
} else {
  set centre [on_grid [expr {$x_max + $gap + $width / 2}]]
  set points [list $centre [on_grid [expr {$y_min + $width}]] $centre [on_grid [expr {$y_max - 2 * $width}]]]
}
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [lindex $points 0] [lindex $points 1]
$encoder addPoint [lindex $points 2] [lindex $points 3]
$encoder end
write_db $::env(CASE_OUTPUT)
puts "clock_wire_beside: $::env(CASE_NET) moved to one $::env(CASE_LAYER) segment $points beside $clock_name,\
  $gap dbu from it against a rule of $spacing"
