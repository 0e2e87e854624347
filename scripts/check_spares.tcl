source flow/settings.tcl

set spare_reach 60.0      ;# um, from any point of the rows to each kind
set spare_share_low 2.0   ;# percent of standard-cell area
set spare_share_high 3.0
set spare_kinds {nand2 nor2 inv mux2 flop}
set spare_functions {nand2 {nand2_} nor2 {nor2_} inv {inv_} mux2 {mux2_} flop {sdf} tie {conb_}}
set spare_inputs {nand2 {A B} nor2 {A B} inv {A} mux2 {A0 A1 S} flop {D}}
set line_levels 5         ;# lines across each row at which the reach is found

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}

foreach name {DESIGN_DB STAGE SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "MISS $name is not set"
    exit 1
  }
}
set stage $::env(STAGE)
if {$stage ni {place cts}} {
  puts "MISS STAGE must be place or cts, not $stage"
  exit 1
}
foreach file [list $::env(DESIGN_DB) $::env(SCAN_CHAINS)] {
  if {![file readable $file]} {
    puts "MISS no file $file"
    exit 1
  }
}

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
set groups [dict create]
set spare_area 0.0
set tie_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE CORE_ANTENNACELL} && ![regexp {__(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  if {![dict exists $spare_functions $kind]} {
    miss "spare [$inst getName] is of no known kind"
    continue
  }
  if {![string match "*__[dict get $spare_functions $kind]*" [$master getName]]} {
    miss "spare [$inst getName] is a [$master getName]"
  }
  if {![$inst isPlaced]} {
    miss "spare [$inst getName] is not placed"
  }
  dict set groups $group $kind $inst
  if {$kind eq "tie"} {
    set tie_area [expr {$tie_area + $area}]
  } else {
    set spare_area [expr {$spare_area + $area}]
  }
}
if {[dict size $groups] == 0} {
  puts "MISS no spare cells in $::env(DESIGN_DB)"
  exit 1
}
figure spare_groups [dict size $groups]

# Every group keeps its five kinds and its tie cell, with their inputs tied.
set centres [dict create]
foreach kind $spare_kinds {
  dict set centres $kind {}
}
dict for {group members} $groups {
  foreach kind [concat $spare_kinds tie] {
    if {![dict exists $members $kind]} {
      miss "spare group $group has lost its $kind"
    }
  }
  dict for {kind inst} $members {
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      miss "spare [$inst getName] is not dont_touch"
    }
    if {$kind eq "flop" && [$inst isDoNotTouch]} {
      miss "spare flop [$inst getName] is dont_touch"
    }
    if {$kind eq "tie"} {
      continue
    }
    foreach pin [dict get $spare_inputs $kind] {
      set net [[$inst findITerm $pin] getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        miss "spare [$inst getName] pin $pin is not tied"
      }
    }
    set box [$inst getBBox]
    dict lappend centres $kind [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}

# SPARE SHARE
# Spare cells alone count, as the requirement reads. Their tie cells are given beside.
set share [expr {100.0 * $spare_area / $cell_area}]
figure spare_area_um2 [format %.1f $spare_area]
figure spare_tie_area_um2 [format %.1f $tie_area]
figure standard_cell_area_um2 [format %.1f $cell_area]
figure spare_share_pct [format %.3f $share]
figure spare_share_with_ties_pct [format %.3f [expr {100.0 * ($spare_area + $tie_area) / $cell_area}]]
if {$share < $spare_share_low || $share > $spare_share_high} {
  miss [format "spare cells are %.2f%% of the standard-cell area, outside %.1f to %.1f%%" $share $spare_share_low $spare_share_high]
}

# REACH
# Along a line, the squared distance to a spare is (x - px)^2 + dy^2, so the nearest spare is
# the lower envelope of the lines -2 px x + px^2 + dy^2, plus x^2. Between breakpoints the
# distance is convex in x, so its largest value on a row piece lies at a breakpoint or an end.
# Lines are taken at line_levels heights across each row; a point between two of them lies
# within half their spacing of one, which is added to the result.
proc line_worst {points y x_low x_high} {
  set lines {}
  foreach point $points {
    lassign $point px py
    set dy [expr {$py - $y}]
    lappend lines [list $px [expr {$px * $px + $dy * $dy}]]
  }
  if {[llength $lines] == 0} {
    return [list 1e9 $x_low]
  }
  set hull {}
  set last_px {}
  foreach line [lsort -real -index 0 [lsort -real -index 1 $lines]] {
    lassign $line px c
    if {$px == $last_px} {
      continue
    }
    set last_px $px
    while {[llength $hull] >= 2} {
      lassign [lindex $hull end-1] apx ac
      lassign [lindex $hull end] bpx bc
      set x_ab [expr {($bc - $ac) / (2.0 * ($bpx - $apx))}]
      set x_an [expr {($c - $ac) / (2.0 * ($px - $apx))}]
      if {$x_an <= $x_ab} {
        set hull [lrange $hull 0 end-1]
      } else {
        break
      }
    }
    lappend hull $line
  }
  set count [llength $hull]
  set index 0
  set worst 0.0
  set worst_x $x_low
  set x $x_low
  while {1} {
    lassign [lindex $hull $index] px c
    set limit $x_high
    if {$index + 1 < $count} {
      lassign [lindex $hull [expr {$index + 1}]] next_px next_c
      set limit [expr {min($x_high, ($next_c - $c) / (2.0 * ($next_px - $px)))}]
    }
    if {$limit >= $x} {
      foreach end [list $x $limit] {
        set value [expr {$end * $end - 2.0 * $px * $end + $c}]
        if {$value > $worst} {
          set worst $value
          set worst_x $end
        }
      }
      set x $limit
    }
    incr index
    if {$index >= $count || $x >= $x_high} {
      break
    }
  }
  return [list [expr {sqrt(max(0.0, $worst))}] $worst_x]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [concat [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
    [string match SRAM_DRIVER_ROW_* [$row getName]]]
}
if {[llength $rows] == 0} {
  miss "the design has no rows"
}
set band 80.0
foreach kind $spare_kinds {
  set points [lsort -real -index 1 [dict get $centres $kind]]
  set ys [lmap point $points {lindex $point 1}]
  set worst 0.0
  set worst_at {}
  set strip_worst 0.0
  foreach row $rows {
    lassign $row x_low y_low x_high y_high strip
    for {set level 0} {$level < $line_levels} {incr level} {
      set y [expr {$y_low + ($y_high - $y_low) * $level / ($line_levels - 1)}]
      set first [lsearch -real -sorted -bisect $ys [expr {$y - $band}]]
      set last [lsearch -real -sorted -bisect $ys [expr {$y + $band}]]
      lassign [line_worst [lrange $points [expr {$first + 1}] $last] $y $x_low $x_high] reach x
      if {$reach > $worst} {
        set worst $reach
        set worst_at [format "%.1f %.1f" $x $y]
      }
      if {$strip && $reach > $strip_worst} {
        set strip_worst $reach
      }
    }
  }
  set bound [expr {$worst + ($rows eq {} ? 0.0 : ([lindex $rows 0 3] - [lindex $rows 0 1]) / ($line_levels - 1) / 2.0)}]
  figure spare_reach_${kind}_um [format %.2f $bound]
  figure spare_reach_${kind}_driver_strips_um [format %.2f [expr {$strip_worst + $bound - $worst}]]
  if {$bound > $spare_reach} {
    miss [format "a point of the rows lies %.2f um from the nearest spare %s (at %s)" $bound $kind $worst_at]
  }
}

# SPARE FLOPS
# Each must sit on an ungated leaf of the clock of its own chain, and be stitched into it.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_port_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return {}
}

# Follows buffers and inverters back from a net: {kind port-or-instance buffers gated
# inverted}, where a clock gate is passed on its clock pin.
proc trace_back {net} {
  set buffers 0
  set gated 0
  set inverted 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    set port [input_port_of $net]
    if {$port ne {}} {
      return [list port $port $buffers $gated $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return [list none {} $buffers $gated $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set net [[$inst findITerm A] getNet]
      incr buffers
    } elseif {[regexp {__(clk)?inv_|__bufinv_|__clkinvlp_} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
      incr buffers
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 1
    } else {
      return [list inst $inst $buffers $gated $inverted]
    }
  }
  return [list none {} $buffers $gated $inverted]
}

set chain_of [dict create]
set chain_port [dict create]
set chain_members [dict create]
set file [open $::env(SCAN_CHAINS)]
set chain {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain clock port length]} {
    dict set chain_port $chain $port
    dict set chain_members $chain {}
  } elseif {$chain ne {} && [regexp {^\s+(\S+)$} $line -> name]} {
    dict set chain_of $name [list $chain [llength [dict get $chain_members $chain]]]
    dict lappend chain_members $chain $name
  } else {
    miss "unread line in the chain list: $line"
  }
}
close $file

set flops_on_leaves 0
set flops_in_chains 0
dict for {group members} $groups {
  if {![dict exists $members flop]} {
    continue
  }
  set inst [dict get $members flop]
  set name [$inst getName]
  lassign [trace_back [[$inst findITerm CLK] getNet]] kind root buffers gated inverted
  if {$kind ne "port" || $root ni {clk hclk} || $gated || $inverted} {
    miss "spare flop $name is not on an ungated leaf of clk or hclk"
  } elseif {$stage eq "cts" && $buffers == 0} {
    miss "spare flop $name hangs on the clock root, not on a leaf of the tree"
  } else {
    incr flops_on_leaves
  }
  if {![dict exists $chain_of $name]} {
    miss "spare flop $name is in no scan chain"
    continue
  }
  lassign [dict get $chain_of $name] chain position
  if {[dict get $chain_port $chain] ne $root} {
    miss "spare flop $name is clocked from $root but sits in chain $chain of [dict get $chain_port $chain]"
    continue
  }
  lassign [trace_back [[$inst findITerm SCD] getNet]] kind source buffers gated inverted
  if {$inverted} {
    set stitched 0
  } elseif {$position == 0} {
    set stitched [expr {$kind eq "port" && $source eq "scan_in\[$chain\]"}]
  } else {
    set previous [lindex [dict get $chain_members $chain] [expr {$position - 1}]]
    set stitched [expr {$kind eq "inst" && [$source getName] eq $previous}]
  }
  lassign [trace_back [[$inst findITerm SCE] getNet]] kind source buffers gated inverted
  if {$kind ne "port" || $source ne "scan_en" || $inverted} {
    set stitched 0
  }
  if {$stitched} {
    incr flops_in_chains
  } else {
    miss "spare flop $name is not stitched as the chain list says"
  }
}
figure spare_flops_on_clock_leaves $flops_on_leaves
figure spare_flops_in_chains $flops_in_chains

# RESULT
if {[llength $misses] > 0} {
  puts "check_spares: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_spares: PASS"
exit 0
