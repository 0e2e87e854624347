source flow/settings.tcl

proc figure {name value} {
  puts "FIGURE $name $value"
}

if {![info exists ::env(DESIGN_DB)] || ![file readable $::env(DESIGN_DB)]} {
  puts "MISS DESIGN_DB is not set or not readable"
  exit 1
}

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $sram_lib
read_db $::env(DESIGN_DB)
read_sdc $func_sdc
source $rc_setup
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# READOUT REGISTERS
# Bit j of lane k leaves g_lane[k].u_lane.out_data[j] and is taken by
# u_combine.readout_register[32k + j]. Each lane then has its own multiplier stages, and the
# lanes meet in the adder tree register u_combine.tree. The flops are found by name, the escapes
# of the flat names taken off.
set sources [dict create]
set sinks [dict create]
set tree_x 0.0
set tree_y 0.0
set tree_flops 0
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.out_data\[(\d+)\]} $name -> lane bit]} {
    dict set sources [expr {32 * $lane + $bit}] $inst
  } elseif {[regexp {^u_combine\.readout_register\[(\d+)\]} $name -> bit]} {
    dict set sinks $bit $inst
  } elseif {[regexp {^u_combine\.tree\[} $name]} {
    lassign [centre $inst] x y
    set tree_x [expr {$tree_x + $x}]
    set tree_y [expr {$tree_y + $y}]
    incr tree_flops
  }
}
if {[dict size $sources] == 0 || [dict size $sources] != [dict size $sinks]} {
  puts "MISS [dict size $sources] lane output flops against [dict size $sinks] readout registers"
  exit 1
}
if {$tree_flops == 0} {
  puts "MISS no flop of the adder tree register u_combine.tree"
  exit 1
}
set tree_x [expr {$tree_x / $tree_flops}]
set tree_y [expr {$tree_y / $tree_flops}]
figure adder_tree_centre_um [format "%.1f %.1f" $tree_x $tree_y]

# PATHS
# For each lane, in um of Manhattan distance: from each output flop to its readout register,
# and from each output flop to the centre of the adder tree register. Slack is the worst setup
# slack at the slow corner from the lane's output flops and from its readout register bits,
# wherever their paths end.
set lanes [expr {[dict size $sources] / 32}]
set longest 0.0
set total 0.0
puts [format "READOUT %-5s %11s %11s %11s %11s %9s %9s" lane "hop mean" "hop max" "tree mean" "tree max" "out ns" "reg ns"]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lengths {}
  set reaches {}
  set from {}
  set to {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    if {![dict exists $sources $index] || ![dict exists $sinks $index]} {
      puts "MISS no flop pair for readout bit $index"
      exit 1
    }
    set source [dict get $sources $index]
    set sink [dict get $sinks $index]
    lassign [centre $source] x0 y0
    lassign [centre $sink] x1 y1
    lappend lengths [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend reaches [expr {abs($tree_x - $x0) + abs($tree_y - $y0)}]
    lappend from [get_cells [$source getName]]
    lappend to [get_cells [$sink getName]]
  }
  set slacks {}
  foreach cells [list $from $to] {
    set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "MISS no timed path from the readout flops of lane $lane"
      exit 1
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  set reach [expr {[tcl::mathop::+ {*}$reaches] / 32.0}]
  set most [tcl::mathfunc::max {*}$reaches]
  puts [format "READOUT %-5d %11.1f %11.1f %11.1f %11.1f %9.3f %9.3f" $lane \
    [expr {[tcl::mathop::+ {*}$lengths] / 32.0}] [tcl::mathfunc::max {*}$lengths] $reach $most {*}$slacks]
  set longest [expr {max($longest, $most)}]
  set total [expr {$total + $reach}]
}
figure readout_lanes $lanes
figure readout_tree_mean_um [format %.1f [expr {$total / $lanes}]]
figure readout_tree_longest_um [format %.1f $longest]
