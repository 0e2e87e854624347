source flow/settings.tcl

set utilization_target 46.0   ;# percent, cells, taps and macros over the core
set utilization_tolerance 1.0
set outline $frozen_outline   ;# um, the level's
set sram_clearance 50.0       ;# um, to other SRAMs and to the core edge
set core_chains 14
set fabric_chains 2
set sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$}

# Ports from west to east along the south edge, buses from bit 0 up.
set port_order {
  clk rst_n smp_valid smp_first smp_sym {smp_data 128}
  hclk hresetn hsel {haddr 12} {htrans 2} hwrite {hsize 3} hready {hwdata 32}
  {hrdata 32} hreadyout hresp
  rpt_valid rpt_ready {rpt_data 64}
  irq
  test_mode scan_en {scan_in 16} {scan_out 16}
}

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}

foreach name {DESIGN_DB SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "MISS $name is not set"
    exit 1
  }
}
foreach file [list $::env(DESIGN_DB) $::env(SCAN_CHAINS) $limits_file] {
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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# UTILIZATION
set srams {}
set cells {}
set used_area 0.0
set part_area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    lappend srams $inst
    set used_area [expr {$used_area + $area}]
    dict set part_area macros [expr {[dict get $part_area macros] + $area}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![regexp {__(fill|decap)_} [$master getName]]} {
    lappend cells $inst
    set used_area [expr {$used_area + $area}]
    set part [expr {[$master getName] eq $tap_cell ? "taps" : "cells"}]
    dict set part_area $part [expr {[dict get $part_area $part] + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $used_area / $core_area}]
dict for {part area} $part_area {
  figure ${part}_area_um2 [format %.0f $area]
}
figure used_area_um2 [format %.0f $used_area]
figure core_area_um2 [format %.0f $core_area]
figure utilization_pct [format %.2f $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization is %.2f%%, outside %.1f +/- %.1f%%" $utilization $utilization_target $utilization_tolerance]
}
foreach inst $cells {
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
}

# OUTLINE
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
figure die_width_um $width
figure die_height_um $height
if {abs($width / $height - 2.0) > 0.01} {
  miss [format "the outline is %.1f x %.1f um, not 2:1 with the long side south" $width $height]
}
if {abs($width - [lindex $outline 0]) > 1e-3 || abs($height - [lindex $outline 1]) > 1e-3} {
  miss [format "the outline is %.1f x %.1f um, not the frozen %.1f x %.1f um" $width $height {*}$outline]
}

# SRAM ORIENTATION
# The SRAMs stand in two rows. The north row is mirrored about the x axis so that dout1 faces
# the band between the rows, the south row is not, and no SRAM is turned by 90 degrees.
figure srams [llength $srams]
if {[llength $srams] == 0} {
  miss "no SRAM in the design"
} else {
  set bottoms [lsort -real -unique [lmap inst $srams {um [[$inst getBBox] yMin]}]]
  set split {}
  set widest 0.0
  for {set index 1} {$index < [llength $bottoms]} {incr index} {
    set gap [expr {[lindex $bottoms $index] - [lindex $bottoms [expr {$index - 1}]]}]
    if {$gap > $widest} {
      set widest $gap
      set split [expr {([lindex $bottoms $index] + [lindex $bottoms [expr {$index - 1}]]) / 2.0}]
    }
  }
  if {$split eq {}} {
    miss "every SRAM stands in one row"
  }
  foreach inst $srams {
    set orient [$inst getOrient]
    set north [expr {$split ne {} && [um [[$inst getBBox] yMin]] > $split}]
    set wanted [expr {$north ? "MX" : "R0"}]
    if {$orient ne $wanted} {
      miss "SRAM [$inst getName] is $orient, but the [expr {$north ? "north" : "south"}] row is $wanted"
    }
  }
}

# KEEP-OUTS
# The channel round every SRAM, the gaps between SRAMs of one row and the strips between an
# SRAM and the north, west or east edge of the core hold no cell and no row.
set keep_outs {}
foreach inst $srams {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keep_outs [list "channel round [$inst getName]" \
    [list [expr {$x0 - $sram_channel}] [expr {$y0 - $sram_channel}] [expr {$x1 + $sram_channel}] [expr {$y1 + $sram_channel}]]]
  if {$x0 - $core_x0 < $sram_clearance || $core_x1 - $x1 < $sram_clearance || $core_y1 - $y1 < $sram_clearance || $y0 - $core_y0 < $sram_clearance} {
    miss [format "SRAM %s lies within %.0f um of the core edge" [$inst getName] $sram_clearance]
  }
  if {$x0 - $core_x0 <= $channel_max_gap} {
    lappend keep_outs [list "west strip of [$inst getName]" [list $core_x0 $y0 $x0 $y1]]
  }
  if {$core_x1 - $x1 <= $channel_max_gap} {
    lappend keep_outs [list "east strip of [$inst getName]" [list $x1 $y0 $core_x1 $y1]]
  }
  if {$core_y1 - $y1 <= $channel_max_gap} {
    lappend keep_outs [list "north strip of [$inst getName]" [list $x0 $y1 $x1 $core_y1]]
  }
  foreach other $srams {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < $sram_clearance} {
      miss [format "SRAMs %s and %s are %.1f um apart" [$inst getName] [$other getName] $gap]
    }
    if {$ox0 >= $x1 && $ox0 - $x1 <= $channel_max_gap && min($y1, $oy1) > max($y0, $oy0)} {
      lappend keep_outs [list "channel from [$inst getName] to [$other getName]" \
        [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]]
    }
  }
}
figure keep_out_areas [llength $keep_outs]

# DRIVER STRIPS
# The rows along the port 0 faces of the SRAMs lie in the keep-outs and are open only to the SRAM
# input drivers, the spares and the taps. Each driver feeds exactly one SRAM input and nothing
# else. A strip is a stack of driver rows of one extent.
set strips {}
foreach row [lsort -real -index 0 [lsort -real -index 1 [lmap row [$block getRows] {
  if {![string match SRAM_DRIVER_ROW_* [$row getName]]} continue
  box_um [$row getBBox]
}]]] {
  lassign $row x0 y0 x1 y1
  lassign [lindex $strips end] last_x0 last_y0 last_x1 last_y1
  if {$strips ne {} && abs($last_x0 - $x0) < 1e-3 && abs($last_x1 - $x1) < 1e-3 && abs($last_y1 - $y0) < 1e-3} {
    lset strips end 3 $y1
  } else {
    lappend strips [list $x0 $y0 $x1 $y1]
  }
}
figure driver_strips [llength $strips]
if {[llength $strips] == 0} {
  miss "no SRAM driver rows"
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  if {$y1 - $y0 > $driver_strip_rows * $row_height + 1e-3} {
    miss [format "the driver strip at %.1f %.1f is %.1f um deep, above %d rows" $x0 $y0 [expr {$y1 - $y0}] $driver_strip_rows]
  }
}
proc in_strip {box} {
  lassign $box x0 y0 x1 y1
  foreach strip $::strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 - 1e-3 && $y0 >= $sy0 - 1e-3 && $x1 <= $sx1 + 1e-3 && $y1 <= $sy1 + 1e-3} {
      return 1
    }
  }
  return 0
}
proc sram_input_driven {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[$master getType] ne "BLOCK"} {
    return {}
  }
  return [lindex $loads 0]
}
set strip_cells 0
set drivers 0
set longest_drive 0.0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  if {![in_strip $box]} {
    continue
  }
  incr strip_cells
  set name [[$inst getMaster] getName]
  if {$name eq $tap_cell || [string match spare_* [$inst getName]]} {
    continue
  }
  # The tree builder's buffers, and the repeaters that carry a strip's spare flop scan outputs
  # across the channels.
  if {[string match clkbuf_* [$inst getName]] && [regexp {__clk(buf|inv)_} $name]} {
    continue
  }
  if {[string match strip_scan_repeater_* [$inst getName]]} {
    set source [[$inst findITerm A] getNet]
    set spare_flop 0
    if {$source ne "NULL"} {
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^spare_\d+_flop$} [[$iterm getInst] getName]]} {
          set spare_flop 1
        }
      }
    }
    if {!$spare_flop} {
      miss "[$inst getName] lies in a driver strip but repeats no spare flop's scan output"
    }
    continue
  }
  if {[string match strip_scan_enable_* [$inst getName]]} {
    set output [$inst findITerm X]
    set spare_enables 0
    set others 0
    if {[$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
          continue
        }
        if {[regexp {^spare_\d+_flop$} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "SCE"} {
          incr spare_enables
        } else {
          incr others
        }
      }
    }
    if {$spare_enables == 0 || $others > 0} {
      miss "[$inst getName] lies in a driver strip but drives other pins than spare flops' scan enable"
    }
    continue
  }
  # Antenna repair may put a diode, or a gate with its output left open, beside the SRAM pin or
  # driver input that it guards.
  set open_output 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open_output 0
    }
  }
  if {[string match *__diode_* $name] || $open_output} {
    set guarded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getType] eq "BLOCK" || [sram_input_driven [$other getInst]] ne {}} {
          set guarded 1
        }
      }
    }
    if {!$guarded} {
      miss "[$inst getName] ($name) lies in a driver strip but guards no SRAM input or driver"
    }
    continue
  }
  set load [sram_input_driven $inst]
  if {$load eq {}} {
    miss "[$inst getName] ($name) lies in a driver strip but drives no single SRAM input"
    continue
  }
  incr drivers
  lassign [box_um [$load getBBox]] px0 py0 px1 py1
  set drive [expr {abs(($px0 + $px1) / 2.0 - ([lindex $box 0] + [lindex $box 2]) / 2.0) + abs(($py0 + $py1) / 2.0 - ([lindex $box 1] + [lindex $box 3]) / 2.0)}]
  set longest_drive [expr {max($longest_drive, $drive)}]
}
figure driver_strip_cells $strip_cells
figure sram_drivers $drivers
figure sram_driver_longest_um [format %.1f $longest_drive]
if {[llength $strips] > 0 && $drivers == 0} {
  miss "the driver strips hold no SRAM input driver"
}

set cells_in_keep_outs 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  if {[in_strip $box]} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlap $box [lindex $keep_out 1]]} {
      incr cells_in_keep_outs
      if {$cells_in_keep_outs <= 10} {
        miss "[$inst getName] lies in the [lindex $keep_out 0]"
      }
    }
  }
}
set rows_in_keep_outs 0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  if {[string match SRAM_DRIVER_ROW_* [$row getName]]} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlap $box [lindex $keep_out 1]]} {
      incr rows_in_keep_outs
      if {$rows_in_keep_outs <= 10} {
        miss "row [$row getName] reaches into the [lindex $keep_out 0]"
      }
    }
  }
}
figure cells_in_keep_outs $cells_in_keep_outs
figure rows_in_keep_outs $rows_in_keep_outs
if {$cells_in_keep_outs > 10 || $rows_in_keep_outs > 10} {
  miss "$cells_in_keep_outs cells and $rows_in_keep_outs rows in keep-outs in all"
}

# PINS
set expected {}
foreach entry $port_order {
  lassign $entry name bits
  if {$bits eq {}} {
    lappend expected $name
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend expected "$name\[$bit\]"
    }
  }
}
set placed_pins {}
set off_south 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_um $box]
    }
  }
  if {[llength $boxes] == 0} {
    miss "port [$bterm getName] has no pin shape"
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {abs($y0 - $die_y0) > 1e-3 || $x0 < $die_x0 || $x1 > $die_x1} {
      incr off_south
      miss [format "port %s has a pin at %.2f %.2f, off the south edge" [$bterm getName] $x0 $y0]
    }
  }
  lappend placed_pins [list [$bterm getName] [lindex $boxes 0 0]]
}
set actual [lmap pin [lsort -real -index 1 $placed_pins] {lindex $pin 0}]
figure signal_pins [llength $actual]
figure pins_off_south_edge $off_south
if {[lsort $actual] ne [lsort $expected]} {
  set missing [lmap name $expected {expr {$name in $actual ? [continue] : $name}}]
  set extra [lmap name $actual {expr {$name in $expected ? [continue] : $name}}]
  miss "the ports differ from the specification: missing [lrange $missing 0 5], not specified [lrange $extra 0 5]"
} elseif {$actual ne $expected} {
  for {set index 0} {[lindex $actual $index] eq [lindex $expected $index]} {incr index} {}
  miss "pin [lindex $actual $index] stands where [lindex $expected $index] should, in position $index from the west"
}

# ROUTING LAYERS
set limits [open $limits_file]
set section {}
set top_layer {}
set top_supply_layer {}
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "routing"} {
    regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
    regexp {^\s*top_supply_layer\s*=\s*"([^"]+)"} $line -> top_supply_layer
  }
}
close $limits
if {$top_layer eq {} || $top_supply_layer eq {}} {
  miss "no routing layers in $limits_file"
} else {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set signal_top [lindex [split $signal_layers -] end]
  figure signal_top_layer_setting $signal_top
  figure signal_top_layer_design [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  if {$signal_top ne $top_layer} {
    miss "the flow routes signals up to $signal_top, the limit is $top_layer"
  }
  set bottom_level [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
  if {[lindex [split $signal_layers -] 0] ne "met1" || [$block getMinRoutingLayer] != $bottom_level} {
    miss "signals are not routed from met1: the flow gives $signal_layers"
  }
  if {[$block getMaxRoutingLayer] != $top_level} {
    miss "the design routes signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], the limit is $top_layer"
  }
  if {[$block getMaxLayerForClock] > $top_level} {
    miss "the design routes clocks up to [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
  }

  # Supply straps on the top signal layer and the supply layer, rails on met1; the pads of
  # stacked vias in between are drawn as fill.
  set strap_layers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set shape [$box getWireShapeType]
        if {$shape eq "DRCFILL"} {
          if {[um [$box getDX]] > 3.0 || [um [$box getDY]] > 3.0} {
            miss "supply fill on $layer is larger than a via pad"
          }
          continue
        }
        dict incr strap_layers "$layer $shape"
      }
    }
  }
  set supply_layers [lsort -unique [lmap key [dict keys $strap_layers] {lindex $key 0}]]
  figure supply_layers [join $supply_layers ,]
  foreach key [dict keys $strap_layers] {
    lassign $key layer shape
    if {$layer ni [list met1 $top_layer $top_supply_layer] || ($layer eq "met1" && $shape ne "FOLLOWPIN")} {
      miss "supply $shape shapes on $layer"
    }
  }
  foreach layer [list $top_layer $top_supply_layer] {
    if {$layer ni $supply_layers} {
      miss "no supply straps on $layer"
    }
  }
}

# SCAN CHAINS
# Follows a net back through buffers and inverters to a port or a cell: {kind object gated
# inverted}. Clock gates are passed on their clock pin and marked.
proc trace_back {net} {
  set gated 0
  set inverted 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return [list none {} $gated $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $gated $inverted]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return [list none {} $gated $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_|__bufinv_|__clkinvlp_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst $gated $inverted [$driver getMTerm]]
    }
  }
  return [list none {} $gated $inverted]
}

set chains [dict create]
set chain_file [open $::env(SCAN_CHAINS)]
set chain {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain clock port length]} {
    dict set chains $chain [list $clock $port $length {}]
  } elseif {$chain ne {} && [regexp {^\s+(\S+)$} $line -> name]} {
    set members [lindex [dict get $chains $chain] 3]
    dict set chains $chain [lreplace [dict get $chains $chain] 3 3 [linsert $members end $name]]
  } else {
    miss "unread line in the chain list: $line"
  }
}
close $chain_file

set clocks [dict create core_clk clk fabric_clk hclk]
set counts [dict create core_clk 0 fabric_clk 0]
set seen [dict create]
set sync_first_stages 0
foreach inst [$block getInsts] {
  if {[regexp $sync_first_stage [$inst getName]]} {
    incr sync_first_stages
  }
}
figure synchronizer_first_stages $sync_first_stages
if {$sync_first_stages == 0} {
  miss "no synchronizer first stage matches $sync_first_stage, so chain ends cannot be judged"
}
figure scan_chains [dict size $chains]
for {set index 0} {$index < $core_chains + $fabric_chains} {incr index} {
  if {![dict exists $chains $index]} {
    miss "chain $index is missing"
  }
}
dict for {index chain} $chains {
  lassign $chain clock port length members
  if {![dict exists $clocks $clock] || [dict get $clocks $clock] ne $port} {
    miss "chain $index is on $clock from $port, which is no functional clock"
    continue
  }
  dict incr counts $clock
  if {[llength $members] != $length || $length == 0} {
    miss "chain $index lists [llength $members] flops, not $length"
  }
  set previous {}
  set broken 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "chain $index holds $name, which the design lacks"
      incr broken
      continue
    }
    if {[dict exists $seen $name]} {
      miss "$name is in chains [dict get $seen $name] and $index"
    }
    dict set seen $name $index
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    lassign [trace_back [$clock_pin getNet]] kind root
    if {$kind ne "port" || $root ne $port} {
      miss "$name in chain $index of $port is clocked from [expr {$kind eq "port" ? $root : "no port"}]"
      incr broken
    }
    lassign [trace_back [[$inst findITerm SCD] getNet]] kind source gated inverted
    if {$previous eq {}} {
      set linked [expr {$kind eq "port" && $source eq "scan_in\[$index\]" && !$inverted}]
    } else {
      set linked [expr {$kind eq "inst" && $source eq $previous && !$inverted}]
    }
    if {!$linked} {
      incr broken
      if {$broken <= 3} {
        miss "$name in chain $index does not take its scan data from [expr {$previous eq {} ? "scan_in\[$index\]" : [$previous getName]}]"
      }
    }
    set previous $inst
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$previous ne {} && $out ne "NULL"} {
    lassign [trace_back [$out getNet]] kind source gated inverted
    if {$kind ne "inst" || $source ne $previous || $inverted} {
      miss "scan_out\[$index\] is not driven by the last flop of chain $index"
    }
    if {[regexp $sync_first_stage [$previous getName]]} {
      miss "chain $index ends on the synchronizer stage [$previous getName]"
    }
  }
}
dict for {clock count} $counts {
  figure scan_chains_$clock $count
}
if {[dict get $counts core_clk] != $core_chains || [dict get $counts fabric_clk] != $fabric_chains} {
  miss "chains are [dict get $counts core_clk] on core_clk and [dict get $counts fabric_clk] on fabric_clk, not $core_chains and $fabric_chains"
}

# Every scan flop is in a chain, and scan_en reaches every scan enable through buffers alone.
set unchained 0
set enable_pins 0
set enable_direct 0
set enable_astray 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s(e?)df[a-z]+_} $master] && ![dict exists $seen [$inst getName]]} {
    incr unchained
    if {$unchained <= 3} {
      miss "scan flop [$inst getName] is in no chain"
    }
  }
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} {
    continue
  }
  incr enable_pins
  set net [$iterm getNet]
  lassign [trace_back $net] kind source gated inverted
  if {$kind ne "port" || $source ne "scan_en" || $inverted} {
    incr enable_astray
    if {$enable_astray <= 3} {
      miss "SCE of [$inst getName] is not driven from scan_en"
    }
  } elseif {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    incr enable_direct
  }
}
figure unchained_scan_flops $unchained
figure scan_enable_pins $enable_pins
figure scan_enable_pins_on_port $enable_direct
if {$enable_pins == 0} {
  miss "the design has no scan enable pins"
}
if {$enable_direct > 0} {
  miss "$enable_direct scan enable pins hang on the scan_en port itself, with no buffer tree"
}
if {$unchained > 0 || $enable_astray > 0} {
  miss "$unchained scan flops outside the chains, $enable_astray scan enables astray"
}

# RESULT
if {[llength $misses] > 0} {
  puts "check_floorplan: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
