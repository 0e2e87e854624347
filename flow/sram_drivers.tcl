# SRAM INPUT DRIVERS
# Every switching SRAM input that lies beyond the driver reach of the ordinary rows gets a
# buffer of its own, placed by query in the driver strip nearest its pin, so that the wire into
# the pin is short whatever the placer does with the logic behind it. The buffers and their
# output nets are dont_touch, so repair neither resizes nor moves them nor buffers those nets.

set driver_reach 100.0       ;# um from the nearest ordinary row, beyond which a pin gets a driver
# Buffer by the length of the path to the pin, in um. At the slow corner a buf_4 reached 0.12 ns
# at 50 um and a buf_8 0.165 ns at 190 um.
set driver_masters {
  25.0 sky130_fd_sc_hd__buf_4
  100.0 sky130_fd_sc_hd__buf_8
  1e9 sky130_fd_sc_hd__buf_16
}
set driver_report [file join $build_dir sram_drivers.txt]

proc box_distance {x y box} {
  lassign $box lx ly ux uy
  set dx [expr {max($lx - $x, 0, $x - $ux)}]
  set dy [expr {max($ly - $y, 0, $y - $uy)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}
strip_load_taken

# INSERTION
set db [ord::get_db]
set driver_count 0
set report [open $driver_report w]
foreach sram [$strip_block getInsts] {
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
    if {$row_distance <= $driver_reach * $strip_dbu} {
      continue
    }

    # The place with the shortest path to the pin, found for the largest buffer, which a
    # smaller one then takes if the path is short.
    set best [strip_place_near $pin_x $pin_y [[$db findMaster [lindex $driver_masters end]] getWidth]]
    if {$best eq {}} {
      error "no room in the driver strips for [$sram getName]/[$mterm getName]"
    }
    lassign $best path start row
    foreach {length master_name} $driver_masters {
      if {$path <= $length * $strip_dbu} {
        break
      }
    }
    set master [$db findMaster $master_name]

    set name [format sram_driver_%03d $driver_count]
    set output_name [format sram_input_%03d $driver_count]
    incr driver_count
    set driver [odb::dbInst_create $strip_block $master $name]
    set output [odb::dbNet_create $strip_block $output_name]
    $iterm disconnect
    $iterm connect $output
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $output
    strip_place $driver $start $row
    $driver setDoNotTouch 1
    $output setDoNotTouch 1
    puts $report [format "%s %s %s/%s %.1f" $name $master_name [$sram getName] [$mterm getName] [expr {$path / double($strip_dbu)}]]
  }
}
close $report
global_connect
puts "sram drivers: $driver_count buffers in the driver strips, listed in [file tail $driver_report]"
