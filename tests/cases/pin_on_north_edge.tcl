read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# HSEL ON THE NORTH EDGE
set bterm [$block findBTerm hsel]
foreach bpin [$bterm getBPins] {
  set boxes [$bpin getBoxes]
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach old $boxes {
    odb::dbBox_destroy $old
  }
  odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
}
puts "pin_on_north_edge: hsel moved to the north edge"

file mkdir [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
