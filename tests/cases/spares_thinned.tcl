read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

proc odd_group {name} {
  return [expr {[regexp {^spare_([0-9]+)_} $name -> group] && [scan $group %d] % 2 == 1}]
}

# EVERY OTHER SPARE GROUP
set tie_nets {}
foreach net [$block getNets] {
  if {[odd_group [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[odd_group [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
puts "spares_thinned: $removed spare cells removed"

file mkdir [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
