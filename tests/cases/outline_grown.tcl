read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# DIE 20 UM WIDER AND 10 UM TALLER
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + 20000}] [expr {[$die yMax] + 10000}]
$block setDieArea $grown
puts "outline_grown: die grown to [$grown dx] x [$grown dy]"

file mkdir [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
