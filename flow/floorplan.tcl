source flow/settings.tcl

# LIBRARIES AND NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $sram_lib
read_verilog $synth_netlist
link_design $design_name
read_sdc $func_sdc

# OUTLINE
# The core edges snap inwards to the site grid, so what follows works from the core as built.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] \
  core_lx core_ly core_ux core_uy

# SRAM SLOTS
# Lane SRAMs sit in two wings of up to two columns and two rows, SRAM 9 heads the centre column,
# and sram_slots gives each instance its column and row. Row A (north) is mirrored so that dout1
# of every lane SRAM faces the logic band between the rows. Every SRAM keeps a channel on each
# side, towards the band too.
set sram_width 0.0
set sram_height 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} continue
  lappend srams $inst
  set sram_width [ord::dbu_to_microns [$master getWidth]]
  set sram_height [ord::dbu_to_microns [$master getHeight]]
}
if {[llength $srams] == 0} {
  error "no instance of $sram_master in the netlist"
}
if {[llength $srams] != [dict size $sram_slots]} {
  error "the netlist has [llength $srams] SRAMs, the settings give [dict size $sram_slots] slots"
}

set west_outer_x [expr {$core_lx + $sram_channel}]
set west_inner_x [expr {$west_outer_x + $sram_width + $sram_channel}]
set east_outer_x [expr {$core_ux - $sram_channel - $sram_width}]
set east_inner_x [expr {$east_outer_x - $sram_channel - $sram_width}]
set centre_x [expr {($die_width - $sram_width) / 2.0}]
set column_x [dict create \
  west_outer $west_outer_x \
  west_inner $west_inner_x \
  centre_west [expr {$centre_x - $sram_channel - $sram_width}] \
  centre $centre_x \
  centre_east [expr {$centre_x + $sram_width + $sram_channel}] \
  east_inner $east_inner_x \
  east_outer $east_outer_x]

# Top edges sit 0.8 um above a multiple of 6.9 um. At offsets of 2.5 and 3.6 um, columns of
# these SRAMs have overflowed in global routing.
set row_a_top [expr {floor(($core_uy - $sram_channel - $sram_row_grid_offset) / $sram_row_grid) * $sram_row_grid + $sram_row_grid_offset}]
set row_a_y [expr {$row_a_top - $sram_height}]
set row_b_top [expr {round(($row_a_y - 2 * $sram_channel - $sram_band - $sram_row_grid_offset) / $sram_row_grid) * $sram_row_grid + $sram_row_grid_offset}]
set row_b_y [expr {$row_b_top - $sram_height}]
if {$row_b_y - $sram_channel < $south_band_top} {
  error "the south band reaches into the channel under SRAM row B"
}
set row_y [dict create a [list $row_a_y MX] b [list $row_b_y R0]]

# SRAM PLACEMENT
foreach inst $srams {
  set name [$inst getName]
  # The netlist escapes the brackets of generate blocks in flat names.
  set slot_name [string map {\\ {}} $name]
  if {![dict exists $sram_slots $slot_name]} {
    error "no slot for SRAM $name"
  }
  lassign [dict get $sram_slots $slot_name] column row
  if {![dict exists $column_x $column] || ![dict exists $row_y $row]} {
    error "SRAM $name has no such slot: column $column, row $row"
  }
  set x [dict get $column_x $column]
  lassign [dict get $row_y $row] y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "sram %-34s %s  x %8.2f .. %8.2f  y %8.2f .. %8.2f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

# ROW REGIONS
# Rows are laid only where logic goes, in the regions that the settings give by the edges of
# the core, the slots and the south band. The SRAM channels and the strips along the north, west
# and east edges get none.
set edges [dict create core.lx $core_lx core.ly $core_ly core.ux $core_ux core.uy $core_uy \
  south_band.uy $south_band_top row_a.ly $row_a_y row_a.uy $row_a_top row_b.ly $row_b_y row_b.uy $row_b_top]
dict for {column x} $column_x {
  dict set edges $column.lx $x
  dict set edges $column.ux [expr {$x + $sram_width}]
}
proc region_edge {edge} {
  if {![regexp {^([a-z_]+\.[lu][xy])([+-]channel)?$} $edge -> name offset] || ![dict exists $::edges $name]} {
    error "row region edge $edge names no edge of the floorplan"
  }
  set value [dict get $::edges $name]
  if {$offset eq "+channel"} {
    set value [expr {$value + $::sram_channel}]
  } elseif {$offset eq "-channel"} {
    set value [expr {$value - $::sram_channel}]
  }
  return $value
}
set regions [lmap region $row_regions { lmap edge $region { region_edge $edge } }]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

set site_object [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set core_lx_dbu [ord::microns_to_dbu $core_lx]
set core_ly_dbu [ord::microns_to_dbu $core_ly]
set row_count 0
set row_area 0.0
foreach region $regions {
  lassign [lmap value $region { ord::microns_to_dbu $value }] lx ly ux uy
  # Snap to the site grid of the core, so that rails and wells line up across regions.
  set first_site [expr {($lx - $core_lx_dbu + $site_width - 1) / $site_width}]
  set last_site [expr {($ux - $core_lx_dbu) / $site_width}]
  set first_row [expr {($ly - $core_ly_dbu + $row_height - 1) / $row_height}]
  set last_row [expr {($uy - $core_ly_dbu) / $row_height}]
  set sites [expr {$last_site - $first_site}]
  if {[ord::dbu_to_microns [expr {$sites * $site_width}]] < $min_row_width} {
    error "row region $region is narrower than $min_row_width um"
  }
  for {set index $first_row} {$index < $last_row} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_$row_count $site_object \
      [expr {$core_lx_dbu + $first_site * $site_width}] [expr {$core_ly_dbu + $index * $row_height}] \
      $orient HORIZONTAL $sites $site_width
    incr row_count
    set row_area [expr {$row_area + [ord::dbu_to_microns [expr {$sites * $site_width}]] * [ord::dbu_to_microns $row_height]}]
  }
}
puts [format "rows: %d, %.3f mm2" $row_count [expr {$row_area / 1e6}]]

# SRAM DRIVER STRIPS
# The port 0 face of row A looks north into the strip at the core edge, and that of row B south
# into the channel above the south band, so their inputs lie 200 to 800 um of wire from any row.
# Each SRAM row gets a strip of rows along that face, just beyond the SRAM grid's halo so that
# the met4 straps reach the rails, and reaching past each SRAM into the channels for the pins on
# its west and east edges. Strips of neighbouring SRAMs merge. Placement closes them to all but
# the SRAM input drivers and the spares.
set strip_height [expr {$driver_strip_rows * [ord::dbu_to_microns $row_height]}]
set strips {}
foreach box [lsort -real -index 1 [lsort -real -index 0 [lmap inst $srams {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]
}]]] {
  lassign $box lx ly ux uy orient
  if {$orient eq "MX"} {
    set strip_ly [expr {$uy + $sram_grid_halo + $driver_strip_gap}]
    set strip_uy [expr {$strip_ly + $strip_height}]
  } else {
    set strip_uy [expr {$ly - $sram_grid_halo - $driver_strip_gap}]
    set strip_ly [expr {$strip_uy - $strip_height}]
  }
  set strip [list [expr {max($core_lx, $lx - $driver_strip_overhang)}] $strip_ly \
    [expr {min($core_ux, $ux + $driver_strip_overhang)}] $strip_uy]
  set last [lindex $strips end]
  if {$last ne {} && [lindex $last 1] == $strip_ly && [lindex $last 2] >= [lindex $strip 0]} {
    lset strips end 2 [lindex $strip 2]
  } else {
    lappend strips $strip
  }
}
set strip_rows 0
foreach strip $strips {
  lassign [lmap value $strip { ord::microns_to_dbu $value }] lx ly ux uy
  if {$uy > [$core yMax] || $ly < [$core yMin]} {
    error "driver strip $strip leaves the core"
  }
  set first_site [expr {($lx - $core_lx_dbu + $site_width - 1) / $site_width}]
  set last_site [expr {($ux - $core_lx_dbu) / $site_width}]
  set first_row [expr {($ly - $core_ly_dbu + $row_height - 1) / $row_height}]
  set last_row [expr {($uy - $core_ly_dbu) / $row_height}]
  set sites [expr {$last_site - $first_site}]
  for {set index $first_row} {$index < $last_row} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block SRAM_DRIVER_ROW_$strip_rows $site_object \
      [expr {$core_lx_dbu + $first_site * $site_width}] [expr {$core_ly_dbu + $index * $row_height}] \
      $orient HORIZONTAL $sites $site_width
    incr strip_rows
    incr row_count
    set row_area [expr {$row_area + [ord::dbu_to_microns [expr {$sites * $site_width}]] * [ord::dbu_to_microns $row_height]}]
  }
  lassign $strip strip_lx strip_ly strip_ux strip_uy
  puts [format "driver strip: x %.2f .. %.2f  y %.2f .. %.2f" $strip_lx $strip_ux $strip_ly $strip_uy]
}
puts [format "rows with the driver strips: %d, %.3f mm2" $row_count [expr {$row_area / 1e6}]]

# CHANNEL MOUTHS
# The placer would fill the ends of the channels between neighbouring SRAMs and overflow them,
# so each such gap gets a soft blockage that reaches across the channel ahead and into the
# logic beyond.
set sram_boxes [lsort -real -index 0 [lmap inst $srams {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}]]
set mouth_count 0
foreach left $sram_boxes {
  foreach right $sram_boxes {
    lassign $left left_lx left_ly left_ux left_uy
    lassign $right right_lx right_ly right_ux right_uy
    set gap [expr {$right_lx - $left_ux}]
    if {$left_ly != $right_ly || $gap <= 0 || $gap > $channel_max_gap} continue
    set reach [expr {$sram_channel + $mouth_depth}]
    set mouth [list $left_ux [expr {max($core_ly, $left_ly - $reach)}] \
      $right_lx [expr {min($core_uy, $left_uy + $reach)}]]
    create_blockage -region $mouth -soft
    incr mouth_count
  }
}
puts "channel mouths: $mouth_count soft blockages"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell
if {[llength [$block getRows]] != $row_count} {
  error "tapcell dropped or cut rows: [llength [$block getRows]] left of $row_count"
}

# AREA
# Cell area by kind, and the utilization of the sign-off figure: cells, taps and macros over
# the core.
set kinds {flops clock_gates buffers ties logic taps macros}
set count [dict create]
set area [dict create]
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$name eq $tap_cell} {
    set kind taps
  } elseif {[string match *sdlclkp* $name]} {
    set kind clock_gates
  } elseif {[$master isSequential]} {
    set kind flops
  } elseif {$name eq $tie_cell} {
    set kind ties
  } elseif {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used_area [tcl::mathop::+ {*}[dict values $area]]
file mkdir $report_dir
set area_report [open [file join $report_dir 2_floorplan_area.rpt] w]
foreach kind $kinds {
  puts $area_report [format "%-12s %8d cells %12.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $area_report [format "%-12s %8s       %12.1f um2" rows "" $row_area]
puts $area_report [format "%-12s %8s       %12.1f um2" core "" $core_area]
puts $area_report [format "utilization  %.1f %%" [expr {100.0 * $used_area / $core_area}]]
close $area_report

# PINS
# Every pin is on the south edge, in the two groups that the settings give. A bus stands for its
# bits from 0 up.
proc group_pins {names} {
  set pins {}
  foreach name $names {
    set width [llength [get_ports -quiet "$name\[*\]"]]
    if {$width > 0} {
      for {set index 0} {$index < $width} {incr index} {
        lappend pins "$name\[$index\]"
      }
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      lappend pins $name
    } else {
      error "no port $name"
    }
  }
  return $pins
}
set sample_pins [group_pins [dict get $pin_groups west]]
set host_pins [group_pins [dict get $pin_groups east]]

set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getPitchX]]
set track_offset [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getOffsetX]]
set sample_pins_start $pin_group_margin
set host_pins_start [expr {$die_width - $pin_group_margin - ([llength $host_pins] - 1) * $pin_pitch}]
if {$sample_pins_start + [llength $sample_pins] * $pin_pitch >= $host_pins_start} {
  error "the sample pins run into the host pins"
}
set placed_pins 0
foreach {pins start} [list $sample_pins $sample_pins_start $host_pins $host_pins_start] {
  set x $start
  foreach pin $pins {
    set on_track [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $on_track [expr {[lindex $pin_size 1] / 2.0}]] \
      -pin_size $pin_size
    set x [expr {$x + $pin_pitch}]
    incr placed_pins
  }
}
set port_count [llength [concat [all_inputs] [all_outputs]]]
if {$placed_pins != $port_count} {
  error "placed $placed_pins pins, but the design has $port_count ports"
}

# SAVE
write_db $floorplan_db
write_def [file rootname $floorplan_db].def

set stage_name 2_floorplan
source flow/report_timing.tcl
