read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# A LOGIC FLOP ON A STRIP SCAN ENABLE BUFFER
set buffer {}
foreach inst [$block getInsts] {
  if {[string match strip_scan_enable_* [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq {}} {
  error "no strip scan enable buffer"
}
set flop {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && ![string match spare_* [$inst getName]]} {
    set flop $inst
    break
  }
}
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect [[$buffer findITerm X] getNet]
puts "strip_enable_misused: [$flop getName] takes scan enable from [$buffer getName]"

file mkdir [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
