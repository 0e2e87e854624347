# SRAM INPUT DRIVERS
# Every switching SRAM input that lies beyond the driver reach of the ordinary rows gets a
# buffer of its own, placed by query in the driver strip nearest its pin, so that the wire into
# the pin is short whatever the placer does with the logic behind it. The buffers and their
# output nets are dont_touch, so repair neither resizes nor moves them nor buffers those nets.

set driver_block [ord::get_db_block]
set driver_dbu [$driver_block getDbUnitsPerMicron]
set driver_reach 100.0       ;# um from the nearest ordinary row, beyond which a pin gets a driver
# Buffer by the length of the path to the pin, in um. At the slow corner a buf_4 reached 0.12 ns
# at 50 um and a buf_8 0.165 ns at 190 um.
set driver_masters {
  25.0 sky130_fd_sc_hd__buf_4
  100.0 sky130_fd_sc_hd__buf_8
  1e9 sky130_fd_sc_hd__buf_16
}
set driver_report [file join $build_dir sram_drivers.txt]

# ROWS
set ordinary_rows {}
set strip_rows {}
foreach row [$driver_block getRows] {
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
set driver_site [[[lindex [$driver_block getRows] 0] getSite] getWidth]

proc box_distance {x y box} {
  lassign $box lx ly ux uy
  set dx [expr {max($lx - $x, 0, $x - $ux)}]
  set dy [expr {max($ly - $y, 0, $y - $uy)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Taken spans of each strip row, by its lower left corner: the taps so far.
set strip_taken [dict create]
foreach row $strip_rows {
  dict set strip_taken [lrange $row 0 1] {}
}
proc strip_take {key low high} {
  global strip_taken
  dict set strip_taken $key [lsort -integer -index 0 [concat [dict get $strip_taken $key] [list [list $low $high]]]]
}
foreach inst [$driver_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER PLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach row $strip_rows {
    lassign $row lx ly ux uy
    if {[$box yMin] < $uy && [$box yMax] > $ly && [$box xMin] < $ux && [$box xMax] > $lx} {
      strip_take [list $lx $ly] [$box xMin] [$box xMax]
    }
  }
}

# Nearest free start in one strip row for a cell of the given width centred on x: {start miss}.
proc strip_fit {row x width} {
  global strip_taken driver_site
  lassign $row lx ly ux uy
  set wanted [expr {$lx + round(($x - $width / 2.0 - $lx) / double($driver_site)) * $driver_site}]
  set best {}
  set edge $lx
  foreach span [concat [dict get $strip_taken [list $lx $ly]] [list [list $ux $ux]]] {
    lassign $span low high
    set first [expr {$lx + (($edge - $lx + $driver_site - 1) / $driver_site) * $driver_site}]
    set last [expr {$lx + (($low - $width - $lx) / $driver_site) * $driver_site}]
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

# INSERTION
set db [ord::get_db]
set driver_count 0
set report [open $driver_report w]
foreach sram [$driver_block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row_distance 1e12
    foreach row $ordinary_rows {
      set row_distance [expr {min($row_distance, [box_distance $pin_x $pin_y [lrange $row 0 3]])}]
    }
    if {$row_distance <= $driver_reach * $driver_dbu} {
      continue
    }

    # The place with the shortest path to the pin, found for the largest buffer, which a
    # smaller one then takes if the path is short.
    set width [[$db findMaster [lindex $driver_masters end]] getWidth]
    set best {}
    foreach row $strip_rows {
      lassign $row lx ly ux uy orient
      set fit [strip_fit $row [expr {min(max($pin_x, $lx), $ux)}] $width]
      if {$fit eq {}} {
        continue
      }
      set start [lindex $fit 0]
      set path [expr {abs($start + $width / 2.0 - $pin_x) + abs(($ly + $uy) / 2.0 - $pin_y)}]
      if {$best eq {} || $path < [lindex $best 0]} {
        set best [list $path $start $lx $ly $orient]
      }
    }
    if {$best eq {}} {
      error "no room in the driver strips for [$sram getName]/[$mterm getName]"
    }
    lassign $best path start row_x key orient
    foreach {length master_name} $driver_masters {
      if {$path <= $length * $driver_dbu} {
        break
      }
    }
    set master [$db findMaster $master_name]

    set name [format sram_driver_%03d $driver_count]
    set output_name [format sram_input_%03d $driver_count]
    incr driver_count
    set driver [odb::dbInst_create $driver_block $master $name]
    set output [odb::dbNet_create $driver_block $output_name]
    $iterm disconnect
    $iterm connect $output
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $output
    $driver setOrient $orient
    $driver setLocation $start $key
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    $output setDoNotTouch 1
    strip_take [list $row_x $key] $start [expr {$start + [$master getWidth]}]
    puts $report [format "%s %s %s/%s %.1f" $name $master_name [$sram getName] [$mterm getName] [expr {$path / double($driver_dbu)}]]
  }
}
close $report
global_connect
puts "sram drivers: $driver_count buffers in the driver strips, listed in [file tail $driver_report]"

# STRIP BLOCKAGES
# The strips are closed to the placer and to every legalization by hard blockages over their
# spans that hold no fixed cell. A blockage over a fixed cell would fail the placement check, so
# the spans are taken anew whenever fixed cells come into the strips. A movable cell that the
# placer leaves in a strip lies under a blockage and is moved out by legalization. The routing
# stage lifts them for the fillers.
proc open_driver_strips {} {
  foreach blockage [driver_strip_blockages] {
    odb::dbBlockage_destroy $blockage
  }
}
proc close_driver_strips {} {
  global driver_block strip_rows
  open_driver_strips
  set taken [dict create]
  foreach inst [$driver_block getInsts] {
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
        odb::dbBlockage_create $driver_block $edge $ly $low $uy
        incr count
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  return $count
}
proc driver_strip_blockages {} {
  global driver_block strip_rows
  set found {}
  foreach blockage [$driver_block getBlockages] {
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
puts "sram drivers: [close_driver_strips] blockages over the free spans of the strips"
