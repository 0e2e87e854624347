source flow/settings.tcl

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

foreach name {DESIGN_DB SRAM_MARGIN_REPORT SRAM_MARGIN_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS $name is not set"
    exit 1
  }
}
if {![file readable $::env(DESIGN_DB)]} {
  puts "MISS no file $::env(DESIGN_DB)"
  exit 1
}
if {![file readable $sram_lib]} {
  puts "MISS no SRAM view $sram_lib"
  exit 1
}

# REPORT
# Every figure goes to the report and to the log. The report is written anew on each run and ends
# with PASS or FAIL.
file mkdir [file dirname $::env(SRAM_MARGIN_REPORT)]
set report [open $::env(SRAM_MARGIN_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
proc section {name} {
  say ""
  say "SECTION $name"
}
# A figure is an estimate: the SRAM view is typical only, and the slow and fast figures rest on
# the derate that the constraints give it.
proc figure {name value unit corner where} {
  say [format "FIGURE %-34s %9s %-3s %-13s %s (estimate)" $name $value $unit $corner $where]
}

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db $::env(DESIGN_DB)
source $rc_setup
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $extraction_rules

set ::clock_tree_built 1
read_sdc -mode func $func_sdc
foreach corner {slow fast} {
  define_scene func_$corner -mode func -liberty [list [set ${corner}_cell_lib] $sram_lib]
}
set_mode func
set_propagated_clock [all_clocks]

# PARASITICS
# As the run report does: the routed database is extracted with the platform's rules.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "MISS $::env(DESIGN_DB) holds no routed net, so there is nothing to extract"
  exit 1
}
extract_parasitics -ext_model_file $extraction_rules -for_timing

set written [clock format [file mtime $::env(DESIGN_DB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
say "sram_margin: level $::env(SRAM_MARGIN_LEVEL), database $::env(DESIGN_DB) of $written"
say "parasitics: extracted from the routed database with [file tail $extraction_rules], as in the run report"
say "mode func, corners $slow_corner (scene func_slow) and $fast_corner (scene func_fast), SRAM view [file tail $sram_lib]"
say "every figure is an estimate: the SRAM has a typical view only, derated by the constraints"
say "the shift mode is not timed here"

# SRAM PINS
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] == 0} {
  puts "MISS no SRAM $sram_master in the design"
  exit 1
}

proc loaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

proc tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match *__conb_* [get_property [get_property $driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

set output_pins {}
set dout_used {dout0 0 dout1 0}
foreach sram $srams {
  foreach port {dout0 dout1} {
    foreach pin [get_pins -of_objects $sram -filter "name =~ ${port}*"] {
      if {[loaded $pin]} {
        lappend output_pins $pin
        dict incr dout_used $port
      }
    }
  }
}

# PATH HELPERS
# The path report gives the arrival at each SRAM clock pin, from which the clock-to-output delay
# of a path is its arrival at the output less that of the clock.
proc clock_pin_time {scene side from to clock_pin} {
  with_output_to_variable text {
    report_checks -from $from -to $to -scenes $scene -path_delay $side -format full_clock_expanded -digits 6
  }
  set name [get_full_name $clock_pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> delay time pin] && $pin eq $name} {
      return $time
    }
  }
  return {}
}

proc check_time {start end scene kind} {
  with_output_to_variable text {
    report_checks -from $start -to $end -scenes $scene -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -digits 6
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> delay time found] && $found eq $kind} {
      return [expr {$kind eq "setup" ? -$delay : $delay}]
    }
  }
  return {}
}

# One path a startpoint pin, each with its slack, endpoint and clock-to-output delay.
proc output_paths {pins scene side} {
  set found [find_timing_paths -from $pins -scenes $scene -path_delay $side \
    -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path $found {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set sram [get_property $start instance]
    set port [string range [get_property $start lib_pin_name] 0 4]
    set clock_pin [get_pins -of_objects $sram -filter "name == clk[string index $port end]"]
    set key "[get_full_name $sram] $scene $side"
    if {![info exists ::clock_times($key)]} {
      set ::clock_times($key) [clock_pin_time $scene $side $start [get_property $path endpoint] $clock_pin]
    }
    if {$::clock_times($key) eq {}} {
      miss "no clock arrival at [get_full_name $clock_pin] in $scene"
      continue
    }
    set clock_to_output [expr {[get_property [lindex $points 0] arrival] - $::clock_times($key)}]
    set end [get_property $path endpoint]
    lappend rows [list [get_property $path slack] [get_full_name $start] [get_full_name $end] \
      $clock_to_output [get_full_name $sram] [get_full_name [get_property $end instance]] $start]
  }
  return [lsort -real -index 0 $rows]
}

# HALF-CYCLE READ
# Read data leaves the SRAM after the falling edge and its capture register takes it at the next
# rising edge. The capture registers are found by name, so a renamed register or a path with
# logic in front shows as a missing capture.
set capture_regexp {^(g_lane\[[0-9]+\]\.u_lane\.capture_q|u_wpos\.read_capture)\[[0-9]+\]}
if {[info exists ::env(SRAM_CAPTURE_REGEXP)] && $::env(SRAM_CAPTURE_REGEXP) ne ""} {
  set capture_regexp $::env(SRAM_CAPTURE_REGEXP)
}

section half_cycle_read
say "capture registers: instance names matching $capture_regexp"
say "SRAM outputs with a load: [dict get $dout_used dout0] of dout0, [dict get $dout_used dout1] of dout1, over [llength $srams] SRAMs"
if {[llength $output_pins] == 0} {
  puts "MISS no SRAM output has a load"
  exit 1
}

set setup_rows [output_paths $output_pins func_slow max]
set hold_rows [output_paths $output_pins func_fast min]
set half_setup {}
set other_setup {}
set started {}
foreach row $setup_rows {
  lassign $row slack start end clock_to_output sram register
  dict set started $start 1
  if {[string match */dout1* $start] && [regexp $capture_regexp $register]} {
    lappend half_setup $row
  } else {
    lappend other_setup $row
  }
}
foreach pin $output_pins {
  if {![dict exists $started [get_full_name $pin]]} {
    miss "no timed path starts at [get_full_name $pin]"
  }
}

say [format "%-34s %6s %9s %9s  %s" "SRAM" paths "slack ns" "c-to-q ns" "worst endpoint at $slow_corner"]
foreach sram $srams {
  set name [get_full_name $sram]
  set rows [lsearch -all -inline -exact -index 4 $half_setup $name]
  if {[llength $rows] == 0} {
    if {[llength [get_pins -of_objects $sram -filter "name =~ dout1*"]] > 0} {
      miss "$name: no half-cycle read path ends at a capture register"
    }
    continue
  }
  lassign [lindex $rows 0] slack start end clock_to_output
  say [format "%-34s %6d %9.3f %9.3f  %s" $name [llength $rows] $slack $clock_to_output $end]
}
if {[llength $half_setup] == 0} {
  miss "the half-cycle read group is empty: no path from dout1 ends at a capture register"
} else {
  lassign [lindex $half_setup 0] slack start end clock_to_output
  figure half_cycle_setup_slack [format %.3f $slack] ns $slow_corner "$start -> $end"
  figure half_cycle_paths [llength $half_setup] {} $slow_corner "paths from dout1 to a capture register"
}
set half_hold {}
foreach row $hold_rows {
  if {[regexp $capture_regexp [lindex $row 5]]} {
    lappend half_hold $row
  }
}
if {[llength $half_hold] == 0} {
  miss "no hold path from dout1 ends at a capture register at $fast_corner"
} else {
  lassign [lindex $half_hold 0] slack start end
  figure half_cycle_hold_slack [format %.3f $slack] ns $fast_corner "$start -> $end"
}

# EVERY SRAM OUTPUT
# Paths from an SRAM output that do not end at a capture register count for the clock-to-output
# margin too.
section sram_outputs
figure dout0_loaded_pins [dict get $dout_used dout0] {} - "dout0 pins with a load"
figure dout1_loaded_pins [dict get $dout_used dout1] {} - "dout1 pins with a load"
figure output_paths_timed [llength $setup_rows] {} $slow_corner "endpoints of paths from dout0 and dout1"
figure output_paths_elsewhere [llength $other_setup] {} $slow_corner "of them not at a capture register"
foreach row [lrange $other_setup 0 9] {
  lassign $row slack start end
  say [format "  elsewhere %9.3f  %s -> %s" $slack $start $end]
}
if {[llength $setup_rows] == 0} {
  miss "no path starts at an SRAM output"
} else {
  lassign [lindex $setup_rows 0] slack start end
  figure output_setup_slack [format %.3f $slack] ns $slow_corner "$start -> $end"
}
if {[llength $hold_rows] > 0} {
  lassign [lindex $hold_rows 0] slack start end
  figure output_hold_slack [format %.3f $slack] ns $fast_corner "$start -> $end"
}

# SRAM INPUT CHECKS
# Tied inputs never switch and have no path. Every other input of a group must have one.
section sram_inputs
set groups {address {addr0* addr1*} mask {wmask0*} data {din0*} chip_select {csb0 csb1} write_enable {web0}}
say [format "%-12s %5s %5s %-5s %-13s %9s  %s" group pins timed check corner "slack ns" "worst endpoint"]
set input_worst {}
foreach {group patterns} $groups {
  set pins {}
  set tied_count 0
  foreach sram $srams {
    foreach pattern $patterns {
      foreach pin [get_pins -of_objects $sram -filter "name =~ $pattern"] {
        if {[tied $pin]} {
          incr tied_count
        } else {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    miss "the SRAM $group group has no switching pin"
    continue
  }
  foreach {check side} {setup max hold min} {
    foreach {corner scene} [list $slow_corner func_slow $fast_corner func_fast] {
      set found [find_timing_paths -to $pins -scenes $scene -path_delay $side \
        -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1 -sort_by_slack]
      set ends {}
      foreach path $found {
        dict set ends [get_full_name [get_property $path endpoint]] 1
      }
      if {[llength $found] == 0} {
        miss "the SRAM $group group has no $check path at $corner"
        continue
      }
      set path [lindex $found 0]
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      say [format "%-12s %5d %5d %-5s %-13s %9.3f  %s" $group [llength $pins] [dict size $ends] $check $corner $slack $end]
      if {[dict size $ends] < [llength $pins]} {
        miss "[expr {[llength $pins] - [dict size $ends]}] switching SRAM $group pins without a $check path at $corner"
      }
      figure ${group}_${check}_slack_[lindex [split $corner _] 0] [format %.3f $slack] ns $corner "$start -> $end"
      if {![dict exists $input_worst $check] || $slack < [lindex [dict get $input_worst $check] 0]} {
        dict set input_worst $check [list $slack $corner $start $end $scene]
      }
    }
  }
  say "             ($tied_count tied pins of the group left out)"
}

# MARGINS
# The level closes as long as each SRAM output path's clock-to-output delay grows by less than
# its slack, so the largest delay is the least sum of the two over every path. The same holds
# for the SRAM's setup and hold times against the worst input check.
section margins
if {[llength $setup_rows] > 0} {
  set limit {}
  foreach row $setup_rows {
    lassign $row slack start end clock_to_output
    set sum [expr {$clock_to_output + $slack}]
    if {$limit eq {} || $sum < [lindex $limit 0]} {
      set limit [list $sum $slack $clock_to_output $start $end]
    }
  }
  lassign $limit largest slack modelled start end
  figure clock_to_output_modelled [format %.3f $modelled] ns $slow_corner "typical view x derate, $start"
  figure clock_to_output_growth [format %.3f $slack] ns $slow_corner "worst slack of the output paths, -> $end"
  figure clock_to_output_largest [format %.3f $largest] ns $slow_corner "$start -> $end"
}
foreach check {setup hold} {
  if {![dict exists $input_worst $check]} {
    miss "no SRAM input $check figure"
    continue
  }
  lassign [dict get $input_worst $check] slack corner start end scene
  set library [check_time $start $end $scene $check]
  if {$library eq {}} {
    miss "no library $check time in the path report to $end"
    continue
  }
  figure sram_${check}_modelled [format %.3f $library] ns $corner "view value, not derated, $end"
  figure sram_${check}_growth [format %.3f $slack] ns $corner "$start -> $end"
  figure sram_${check}_largest [format %.3f [expr {$library + $slack}]] ns $corner "$end"
}

# APPLIED DERATE
# The SRAM's own delays carry a derate of their own. Timing the output paths again with that
# derate at 1.0 gives the view's typical delay and, by the ratio, the derate the constraints
# apply. This changes the timing, so it comes after every figure above.
section applied_derate
set derated_slow [lindex $setup_rows 0]
set derated_fast [lindex $hold_rows 0]
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$sram_master]
array unset ::clock_times
set applied {}
foreach {corner scene side derated} [list $slow_corner func_slow max $derated_slow $fast_corner func_fast min $derated_fast] {
  if {$derated eq {}} {
    miss "no derated output path at $corner"
    continue
  }
  lassign $derated slack start end derated_delay sram register start_pin
  set typical [output_paths $start_pin $scene $side]
  set typical [lsearch -inline -exact -index 2 $typical $end]
  if {$typical eq {}} {
    miss "the output path $start -> $end is gone without the derate"
    continue
  }
  set typical_delay [lindex $typical 3]
  set short [lindex [split $corner _] 0]
  figure clock_to_output_typical_$short [format %.3f $typical_delay] ns $corner "view value at the path's load and slew, $start"
  figure clock_to_output_derated_$short [format %.3f $derated_delay] ns $corner "$start"
  figure sram_derate_applied_$short [format %.3f [expr {$derated_delay / $typical_delay}]] x $corner "ratio of the two"
  dict set applied $corner [list [expr {$derated_delay / $typical_delay}] $typical_delay]
  if {$corner eq $slow_corner && [info exists largest]} {
    figure clock_to_output_largest_ratio [format %.2f [expr {$largest / $typical_delay}]] x $corner "largest over the typical view"
  }
}

# DERATE BASIS
# The kit characterizes the cells at each corner, so the slow-to-typical ratio of cells like those
# of an SRAM's output path (a clocked register's clock-to-output, buffers at a like load) shows
# what the SRAM's own derate stands for. Tables are read from the Liberty files and interpolated
# at fixed slews and loads, the same for each corner.
section derate_basis
proc liberty_cell {file cell} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n    cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  return [string range $text $start $end]
}

proc numbers {text} {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

# Table of one arc and kind (cell_rise, cell_fall) as {index_1 index_2 rows}.
proc liberty_table {cell_text pin related kind {type {}}} {
  set start [string first "pin (\"$pin\")" $cell_text]
  if {$start < 0} {
    return {}
  }
  set pin_end [string first "\n        pin (" $cell_text [expr {$start + 1}]]
  if {$pin_end < 0} {
    set pin_end [string length $cell_text]
  }
  set pin_text [string range $cell_text $start $pin_end]
  set position 0
  while {[set at [string first "timing () \{" $pin_text $position]] >= 0} {
    set next [string first "timing () \{" $pin_text [expr {$at + 1}]]
    if {$next < 0} {
      set next [string length $pin_text]
    }
    set timing [string range $pin_text $at $next]
    set position [expr {$at + 1}]
    if {![regexp "related_pin : \"$related\";" $timing]} continue
    if {$type ne {} && ![regexp "timing_type : \"$type\";" $timing]} continue
    if {![regexp "$kind \\(\"\[^\"\]*\"\\) \{\\s*index_1\\((\[^)\]*)\\);\\s*index_2\\((\[^)\]*)\\);\\s*values\\((\[^)\]*)\\);" \
      $timing -> index_1 index_2 values]} continue
    set index_1 [numbers $index_1]
    set index_2 [numbers $index_2]
    set values [numbers $values]
    set rows {}
    for {set i 0} {$i < [llength $index_1]} {incr i} {
      lappend rows [lrange $values [expr {$i * [llength $index_2]}] [expr {($i + 1) * [llength $index_2] - 1}]]
    }
    return [list $index_1 $index_2 $rows]
  }
  return {}
}

# Linear interpolation between the two table points around x, extended at the edges.
proc bracket {axis x} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $axis [expr {$i + 1}]]} break
  }
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($x - $low) / double($high - $low)}]]
}

proc lookup {table slew load} {
  lassign $table index_1 index_2 rows
  lassign [bracket $index_1 $slew] i u
  lassign [bracket $index_2 $load] j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

set arcs {
  dfxtp_1 Q CLK
  dfxtp_2 Q CLK
  sdfxtp_1 Q CLK
  buf_1 X A
  buf_2 X A
  buf_4 X A
  clkbuf_2 X A
  inv_2 Y A
}
# Slews of 0.04 ns (the SRAM view's table edge) and 0.15 ns (the flow's SRAM input limit); loads
# of one register input and of the SRAM view's largest output load.
set slews {0.04 0.15}
set loads {0.0018 0.0276}
set cell_prefix sky130_fd_sc_hd__
set corner_libs [list $typical_corner $typical_cell_lib $slow_corner $slow_cell_lib $fast_corner $fast_cell_lib]
foreach {corner file} $corner_libs {
  if {![file readable $file]} {
    miss "no Liberty file $file"
  }
}
say "Liberty of [file tail [file dirname $cell_lib_dir]]: delay at $slow_corner and $fast_corner over $typical_corner, rise and fall"
say "at input slews $slews ns and loads $loads pF, read and interpolated from the tables"
say [format "%-10s %-7s %7s %7s %9s %9s" cell arc "slew" "load" "ss / tt" "ff / tt"]
set slow_ratios {}
set fast_ratios {}
foreach {cell output related} $arcs {
  set texts {}
  foreach {corner file} $corner_libs {
    dict set texts $corner [liberty_cell $file $cell_prefix$cell]
  }
  foreach slew $slews {
    foreach load $loads {
      set delays {}
      foreach {corner file} $corner_libs {
        set sum 0.0
        foreach kind {cell_rise cell_fall} {
          set table [liberty_table [dict get $texts $corner] $output $related $kind]
          if {$table eq {}} {
            miss "no $kind table for $cell $related -> $output in [file tail $file]"
            set sum {}
            break
          }
          set sum [expr {$sum + [lookup $table $slew $load]}]
        }
        dict set delays $corner $sum
      }
      if {"" in [dict values $delays]} continue
      set slow [expr {[dict get $delays $slow_corner] / [dict get $delays $typical_corner]}]
      set fast [expr {[dict get $delays $fast_corner] / [dict get $delays $typical_corner]}]
      lappend slow_ratios $slow
      lappend fast_ratios $fast
      say [format "%-10s %-7s %7.3f %7.4f %9.3f %9.3f" $cell "$related-$output" $slew $load $slow $fast]
    }
  }
}

# A register's setup time, for the SRAM's own setup and hold, which the constraints do not derate.
# Clock and data slews are taken equal.
say [format "%-10s %-7s %7s %7s %9s %9s" cell check "slew" "" "ss / tt" "ff / tt"]
set setup_ratios {}
foreach cell {dfxtp_1 sdfxtp_1} {
  set texts {}
  foreach {corner file} $corner_libs {
    dict set texts $corner [liberty_cell $file $cell_prefix$cell]
  }
  foreach slew $slews {
    set times {}
    foreach {corner file} $corner_libs {
      set sum 0.0
      foreach kind {rise_constraint fall_constraint} {
        set table [liberty_table [dict get $texts $corner] D CLK $kind setup_rising]
        if {$table eq {}} {
          miss "no $kind setup table for $cell D in [file tail $file]"
          set sum {}
          break
        }
        set sum [expr {$sum + [lookup $table $slew $slew]}]
      }
      dict set times $corner $sum
    }
    if {"" in [dict values $times]} continue
    set slow [expr {[dict get $times $slow_corner] / [dict get $times $typical_corner]}]
    set fast [expr {[dict get $times $fast_corner] / [dict get $times $typical_corner]}]
    lappend setup_ratios $slow
    say [format "%-10s %-7s %7.3f %7s %9.3f %9.3f" $cell "D setup" $slew "" $slow $fast]
  }
}
if {[llength $setup_ratios] == 0} {
  miss "no register setup ratio read"
} else {
  figure setup_ratio_slow_min [format %.3f [tcl::mathfunc::min {*}$setup_ratios]] x $slow_corner "register setup over $typical_corner"
  figure setup_ratio_slow_max [format %.3f [tcl::mathfunc::max {*}$setup_ratios]] x $slow_corner "register setup over $typical_corner"
}

if {[llength $slow_ratios] == 0} {
  miss "no standard cell ratio read"
} else {
  set slow_low [tcl::mathfunc::min {*}$slow_ratios]
  set slow_high [tcl::mathfunc::max {*}$slow_ratios]
  set fast_low [tcl::mathfunc::min {*}$fast_ratios]
  set fast_high [tcl::mathfunc::max {*}$fast_ratios]
  figure cell_ratio_slow_min [format %.3f $slow_low] x $slow_corner "over $typical_corner, [llength $slow_ratios] arc points"
  figure cell_ratio_slow_max [format %.3f $slow_high] x $slow_corner "over $typical_corner"
  figure cell_ratio_fast_min [format %.3f $fast_low] x $fast_corner "over $typical_corner"
  figure cell_ratio_fast_max [format %.3f $fast_high] x $fast_corner "over $typical_corner"
  foreach {corner low high} [list $slow_corner $slow_low $slow_high $fast_corner $fast_low $fast_high] {
    if {![dict exists $applied $corner]} continue
    lassign [dict get $applied $corner] ratio typical_delay
    set within [expr {$ratio >= $low && $ratio <= $high ? "within" : "outside"}]
    say [format "SRAM derate %.3f at %s is %s the cells' %.3f to %.3f" $ratio $corner $within $low $high]
    if {$corner eq $slow_corner} {
      figure clock_to_output_at_cell_ratio [format %.3f [expr {$typical_delay * $high}]] ns $corner \
        "typical view x the largest cell ratio"
    }
  }
}

# SRAM VIEWS IN THE KIT
# The views of each macro and their conditions, and for a macro with more than one corner the
# ratio of its read delay to that of its typical view.
section sram_views
set view_files [lsort [glob -nocomplain [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros lib *.lib]]]
if {[llength $view_files] == 0} {
  miss "no SRAM Liberty view in the kit"
}
set view_delays {}
foreach file $view_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {cell \(([^)]*)\)} $text -> cell
  set voltage [expr {[regexp {operating_conditions[^\}]*voltage : ([0-9.]+)} $text -> value] ? $value : "?"}]
  set temperature [expr {[regexp {operating_conditions[^\}]*temperature : (-?[0-9.]+)} $text -> value] ? $value : "?"}]
  set delay {}
  if {[regexp {bus\(dout1\).*?cell_rise\(CELL_TABLE\) \{\s*values\("([^"]*)"} $text -> row]} {
    set delay [lindex [numbers $row] 0]
  }
  dict lappend view_delays $cell [list [file tail $file] $voltage $temperature $delay]
  say [format "VIEW %-34s %-44s %4s V %4s C  dout1 %s ns" $cell [file tail $file] $voltage $temperature $delay]
}
set used_views [dict get [dict merge [dict create $sram_master {}] $view_delays] $sram_master]
figure views_of_the_used_macro [llength $used_views] {} - "$sram_master in sky130_sram_macros"
foreach cell [dict keys $view_delays] {
  set views [dict get $view_delays $cell]
  set typical [lsearch -inline -glob -index 0 $views *_TT_1p8V_25C.lib]
  if {[llength $views] < 2 || $typical eq {} || [lindex $typical 3] eq {}} continue
  foreach view $views {
    if {$view eq $typical || [lindex $view 3] eq {}} continue
    set label [regsub {^.*_([A-Z]+_[0-9p]+V_[0-9]+C)\.lib$} [lindex $view 0] {\1}]
    set ratio [expr {[lindex $view 3] / [lindex $typical 3]}]
    figure view_ratio_$label [format %.3f $ratio] x - "$cell dout1 delay over its TT_1p8V_25C view"
    # The used macro's typical delay scaled by the same ratio, against the largest that closes.
    if {[info exists largest] && [dict exists $applied $slow_corner] && $ratio > 1.0} {
      set scaled [expr {[lindex [dict get $applied $slow_corner] 1] * $ratio}]
      say [format "  at this ratio the read would take %.3f ns, %s the largest %.3f ns" $scaled \
        [expr {$scaled <= $largest ? "within" : "beyond"}] $largest]
    }
  }
}

say ""
if {$misses > 0} {
  say "sram_margin: FAIL, $misses misses"
  close $report
  exit 1
}
say "sram_margin: PASS"
close $report
