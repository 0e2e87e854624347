# DRIVER STRIPS
# The floorplan lays the rows along the SRAMs' port 0 faces as SRAM_DRIVER_ROW_*. Hard
# blockages over their spans that hold no fixed cell close them to the placer and to every
# legalization. A blockage over a fixed cell would fail the placement check, so the blockages
# are laid anew whenever fixed cells come into the strips, and a movable cell that the placer
# leaves in a strip lies under a blockage and is moved out by legalization.

set strip_block [ord::get_db_block]
set strip_dbu [$strip_block getDbUnitsPerMicron]
set strip_rows {}
set ordinary_rows {}
foreach row [$strip_block getRows] {
  set box [$row getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  if {[string match SRAM_DRIVER_ROW_* [$row getName]]} {
    lappend strip_rows $entry
  } else {
    lappend ordinary_rows $entry
  }
}
if {[llength $strip_rows] == 0} {
  error "the floorplan has no SRAM driver rows"
}
set strip_site [[[lindex [$strip_block getRows] 0] getSite] getWidth]

proc strip_row_at {box} {
  foreach row $::strip_rows {
    lassign $row lx ly ux uy
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
      return $row
    }
  }
  return {}
}

# TAKEN SPANS
# Per strip row, by its lower left corner, the spans of the placed cells in it. A tie cell keeps
# a free site on each side, as its placement padding asks.
proc strip_load_taken {} {
  global strip_taken strip_rows strip_block strip_site tie_cell
  set strip_taken [dict create]
  foreach row $strip_rows {
    dict set strip_taken [lrange $row 0 1] {}
  }
  foreach inst [$strip_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $strip_rows {
      lassign $row lx ly ux uy
      if {[$box yMin] < $uy && [$box yMax] > $ly && [$box xMin] < $ux && [$box xMax] > $lx} {
        set pad [expr {[[$inst getMaster] getName] eq $tie_cell ? $strip_site : 0}]
        strip_take [list $lx $ly] [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
      }
    }
  }
}
proc strip_take {key low high} {
  global strip_taken
  dict set strip_taken $key [lsort -integer -index 0 [concat [dict get $strip_taken $key] [list [list $low $high]]]]
}

# Nearest free start in one strip row for a cell of the given width centred on x: {start miss}.
proc strip_fit {row x width} {
  global strip_taken strip_site
  lassign $row lx ly ux uy
  set wanted [expr {$lx + round(($x - $width / 2.0 - $lx) / double($strip_site)) * $strip_site}]
  set best {}
  set edge $lx
  foreach span [concat [dict get $strip_taken [list $lx $ly]] [list [list $ux $ux]]] {
    lassign $span low high
    set first [expr {$lx + (($edge - $lx + $strip_site - 1) / $strip_site) * $strip_site}]
    set last [expr {$lx + (($low - $width - $lx) / $strip_site) * $strip_site}]
    if {$low - $width >= $lx && $last >= $first} {
      set start [expr {min(max($wanted, $first), $last)}]
      set miss [expr {abs($start + $width / 2.0 - $x)}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $start $miss]
      }
    }
    set edge [expr {max($edge, $high)}]
  }
  return $best
}

# The free place nearest x y over all strip rows: {path start row}, path in dbu, or nothing.
proc strip_place_near {x y width} {
  global strip_rows
  set best {}
  foreach row $strip_rows {
    lassign $row lx ly ux uy
    set fit [strip_fit $row [expr {min(max($x, $lx), $ux)}] $width]
    if {$fit eq {}} {
      continue
    }
    set start [lindex $fit 0]
    set path [expr {abs($start + $width / 2.0 - $x) + abs(($ly + $uy) / 2.0 - $y)}]
    if {$best eq {} || $path < [lindex $best 0]} {
      set best [list $path $start $row]
    }
  }
  return $best
}

proc strip_place {inst start row} {
  lassign $row lx ly ux uy orient
  $inst setOrient $orient
  $inst setLocation $start $ly
  $inst setPlacementStatus FIRM
  strip_take [list $lx $ly] $start [expr {$start + [[$inst getMaster] getWidth]}]
}

# BLOCKAGES
proc driver_strip_blockages {} {
  global strip_block strip_rows
  set found {}
  foreach blockage [$strip_block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row $strip_rows {
      lassign $row lx ly ux uy
      if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] == $ly && [$box yMax] == $uy} {
        lappend found $blockage
        break
      }
    }
  }
  return $found
}
proc open_driver_strips {} {
  set count 0
  foreach blockage [driver_strip_blockages] {
    odb::dbBlockage_destroy $blockage
    incr count
  }
  return $count
}
proc close_driver_strips {} {
  global strip_block strip_rows
  open_driver_strips
  set taken [dict create]
  foreach inst [$strip_block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $strip_rows {
      lassign $row lx ly ux uy
      if {[$box yMin] < $uy && [$box yMax] > $ly && [$box xMin] < $ux && [$box xMax] > $lx} {
        dict lappend taken [list $lx $ly] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach row $strip_rows {
    lassign $row lx ly ux uy
    set edge $lx
    set spans [expr {[dict exists $taken [list $lx $ly]] ? [dict get $taken [list $lx $ly]] : {}}]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $ux $ux]]] {
      lassign $span low high
      if {$low > $edge} {
        odb::dbBlockage_create $strip_block $edge $ly $low $uy
        incr count
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  return $count
}

# SCAN REPEATERS
# A spare flop in a strip drives its scan output across a channel to the next flop of its
# chain, which a flop of drive 1 cannot do within the slew limit, and repair could only buffer
# that wire outside the strip. Each such flop gets a buffer beside it, fixed in the strip. A
# later call numbers its repeaters after those already placed and returns only its own count.
proc repeat_strip_scan {reach} {
  global strip_block strip_dbu
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  strip_load_taken
  set placed 0
  foreach inst [$strip_block getInsts] {
    if {[string match strip_scan_repeater_* [$inst getName]]} {
      incr placed
    }
  }
  set count $placed
  foreach inst [$strip_block getInsts] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]] || [strip_row_at [$inst getBBox]] eq {}} {
      continue
    }
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set far 0
    foreach iterm [$net getITerms] {
      set other [$iterm getBBox]
      if {$iterm ne $output && abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter]) > $reach * $strip_dbu} {
        set far 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set far 1
    }
    if {!$far} {
      continue
    }
    set place [strip_place_near [$box xCenter] [$box yCenter] [$master getWidth]]
    if {$place eq {}} {
      error "no room in the strip for the scan repeater of [$inst getName]"
    }
    set name [format strip_scan_repeater_%03d $count]
    set repeater [odb::dbInst_create $strip_block $master $name]
    set repeated [odb::dbNet_create $strip_block [format strip_scan_%03d $count]]
    incr count
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $repeated
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $repeated
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeated
    strip_place $repeater {*}[lrange $place 1 2]
    $repeater setDoNotTouch 1
  }
  global_connect
  return [expr {$count - $placed}]
}

# SCAN ENABLE BUFFERS
# The spare flops of a strip take scan_en on thin wires along the strip, and repair can buffer
# that net only outside the strip, across the SRAM channel. The flops of one strip row and net
# within span microns of each other therefore get a buffer of their own, fixed in the strip
# beside their centre. Returns the count of buffers placed.
proc buffer_strip_scan_enable {span} {
  global strip_block strip_dbu
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  strip_load_taken
  set groups [dict create]
  foreach inst [$strip_block getInsts] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]]} {
      continue
    }
    set row [strip_row_at [$inst getBBox]]
    set enable [$inst findITerm SCE]
    if {$row eq {} || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [list [lrange $row 0 1] [[$enable getNet] getName]] [list [[$inst getBBox] xCenter] $inst]
  }
  set count 0
  dict for {key members} $groups {
    set clusters {}
    foreach member [lsort -integer -index 0 $members] {
      if {$clusters eq {} || [lindex $member 0] - [lindex $clusters end 0 0] > $span * $strip_dbu} {
        lappend clusters [list $member]
      } else {
        lset clusters end [concat [lindex $clusters end] [list $member]]
      }
    }
    foreach cluster $clusters {
      set low [lindex $cluster 0 0]
      set high [lindex $cluster end 0]
      set y [[[lindex $cluster 0 1] getBBox] yCenter]
      set place [strip_place_near [expr {($low + $high) / 2}] $y [$master getWidth]]
      if {$place eq {}} {
        error "no room in the strip for the scan enable buffer of [[lindex $cluster 0 1] getName]"
      }
      set source [[[lindex $cluster 0 1] findITerm SCE] getNet]
      set name [format strip_scan_enable_%03d $count]
      set buffer [odb::dbInst_create $strip_block $master $name]
      set buffered [odb::dbNet_create $strip_block [format strip_scan_enable_net_%03d $count]]
      incr count
      foreach member $cluster {
        set enable [[lindex $member 1] findITerm SCE]
        $enable disconnect
        $enable connect $buffered
      }
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $buffered
      strip_place $buffer {*}[lrange $place 1 2]
      $buffer setDoNotTouch 1
    }
  }
  global_connect
  return $count
}
