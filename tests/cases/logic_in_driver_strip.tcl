read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# A FLOP IN THE FIRST DRIVER STRIP
set row {}
foreach candidate [$block getRows] {
  if {[string match SRAM_DRIVER_ROW_* [$candidate getName]]} {
    set row $candidate
    break
  }
}
if {$row eq {}} {
  error "no driver row"
}
set flop {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
    set flop $inst
    break
  }
}
set box [$row getBBox]
$flop setOrient [$row getOrient]
$flop setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
puts "logic_in_driver_strip: [$flop getName] moved into [$row getName]"

file mkdir [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
