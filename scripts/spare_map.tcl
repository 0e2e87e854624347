source flow/settings.tcl

foreach name {SPARE_MAP_DEF SPARE_MAP_IMAGE} {
  if {![info exists ::env($name)]} {
    puts "MISS $name is not set"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SPARE_MAP_DEF)

# The picture spans the die exactly, so that the marks can be placed from DEF coordinates.
# Supply nets and signal wires are left out, and the cells show through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution 4 -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(SPARE_MAP_IMAGE)
