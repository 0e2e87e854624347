# SPARE SETTINGS

set spare_lattice_reach 56.5  ;# um, worst point of the ideal lattice, at most
set spare_share_aim 2.8       ;# percent of standard-cell area, at least
set spare_aim 58.5            ;# um, worst row sample once placed
set spare_sample_x 2.0        ;# um between samples along a row
set spare_search 20.0         ;# um a group may sit from its lattice point
set spare_rows 4              ;# rows searched above and below a lattice point

# Two rows, left to right. The tie cell keeps a free site on each side,
# because conb_1 abutting some cells breaks the nitride poly cut spacing.
set spare_layout {
  {{gap 1} {tie sky130_fd_sc_hd__conb_1} {gap 1} {nand2 sky130_fd_sc_hd__nand2_1}
   {nor2 sky130_fd_sc_hd__nor2_1} {inv sky130_fd_sc_hd__inv_1} {mux2 sky130_fd_sc_hd__mux2_1}}
  {{flop sky130_fd_sc_hd__sdfxtp_1}}
}
set spare_tied_inputs {nand2 {A B} nor2 {A B} inv {A} mux2 {A0 A1 S} flop {D}}
set spare_kinds {nand2 nor2 inv mux2 flop}

# ROW MAP

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set first_row [lindex [$spare_block getRows] 0]
set spare_site [expr {double([[$first_row getSite] getWidth]) / $spare_dbu}]
set spare_height [expr {double([[$first_row getSite] getHeight]) / $spare_dbu}]
set row_step [[$first_row getSite] getHeight]
set row_origin [expr {[[$first_row getBBox] yMin] % $row_step}]
set site_origin [expr {double([[$first_row getBBox] xMin] % [[$first_row getSite] getWidth]) / $spare_dbu}]

# Per row, by its lower edge in dbu: the orientation, the pieces in um, and
# the sorted spans that are taken, which start with all that lies between
# the pieces.
set spare_row_pieces [dict create]
set spare_row_orient [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_row_pieces [$box yMin] [list [expr {double([$box xMin]) / $spare_dbu}] [expr {double([$box xMax]) / $spare_dbu}]]
  dict set spare_row_orient [$box yMin] [$row getOrient]
}
set spare_row_keys [lsort -integer [dict keys $spare_row_pieces]]
set spare_taken [dict create]
foreach key $spare_row_keys {
  set spans {}
  set edge -1e9
  foreach piece [lsort -real -index 0 [dict get $spare_row_pieces $key]] {
    lappend spans [list $edge [lindex $piece 0]]
    set edge [lindex $piece 1]
  }
  lappend spans [list $edge 1e9]
  dict set spare_taken $key $spans
}

proc spare_take {key low high} {
  global spare_taken
  if {![dict exists $spare_taken $key]} {
    return
  }
  set spans [dict get $spare_taken $key]
  set index [lsearch -real -sorted -bisect -index 0 $spans $low]
  set first [expr {max(0, $index)}]
  if {$index >= 0 && [lindex $spans $index 1] < $low} {
    incr first
  }
  set last [expr {$first - 1}]
  while {$last + 1 < [llength $spans] && [lindex $spans [expr {$last + 1}] 0] <= $high} {
    incr last
  }
  if {$last >= $first} {
    set low [expr {min($low, [lindex $spans $first 0])}]
    set high [expr {max($high, [lindex $spans $last 1])}]
  }
  dict set spare_taken $key [lreplace $spans $first $last [list $low $high]]
}

proc spare_take_box {box} {
  global row_step row_origin spare_dbu
  set low [expr {double([$box xMin]) / $spare_dbu}]
  set high [expr {double([$box xMax]) / $spare_dbu}]
  set key [expr {$row_origin + (([$box yMin] - $row_origin) / $row_step) * $row_step}]
  for {} {$key < [$box yMax]} {incr key $row_step} {
    spare_take $key $low $high
  }
}

foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    spare_take_box [$inst getBBox]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    spare_take_box [$blockage getBBox]
  }
}

# Nearest start for a span of the given width, centred on x, in one row:
# {start miss} in um, or nothing within the search distance.
proc spare_fit {key x width} {
  global spare_taken spare_site spare_search site_origin
  set spans [dict get $spare_taken $key]
  set index [lsearch -real -sorted -bisect -index 0 $spans $x]
  set best {}
  set count [llength $spans]
  foreach direction {-1 1} {
    for {set gap [expr {$direction < 0 ? $index : $index + 1}]} {$gap > 0 && $gap < $count} {incr gap $direction} {
      set low [lindex $spans [expr {$gap - 1}] 1]
      set high [lindex $spans $gap 0]
      if {$direction < 0 && $high < $x - $width - $spare_search} {
        break
      }
      if {$direction > 0 && $low > $x + $width + $spare_search} {
        break
      }
      set first [expr {ceil(($low - $site_origin) / $spare_site - 1e-6) * $spare_site + $site_origin}]
      set limit [expr {floor(($high - $site_origin) / $spare_site + 1e-6) * $spare_site + $site_origin - $width}]
      if {$limit < $first - 1e-6} {
        continue
      }
      set wanted [expr {round(($x - $width / 2.0 - $site_origin) / $spare_site) * $spare_site + $site_origin}]
      set start [expr {min(max($wanted, $first), $limit)}]
      set miss [expr {abs($start + $width / 2.0 - $x)}]
      if {$miss <= $spare_search && ($best eq {} || $miss < [lindex $best 1])} {
        set best [list $start $miss]
      }
    }
  }
  return $best
}

proc spare_row_width {row} {
  global spare_site
  set width 0.0
  foreach cell $row {
    lassign $cell kind master
    if {$kind eq "gap"} {
      set width [expr {$width + $master * $spare_site}]
    } else {
      set width [expr {$width + double([[[ord::get_db] findMaster $master] getWidth]) / $::spare_dbu}]
    }
  }
  return $width
}

# Group anchor near x y: two stacked rows, each with room for its part.
proc spare_find {x y} {
  global spare_row_keys spare_row_pieces spare_row_orient spare_layout spare_rows spare_height spare_dbu row_step row_origin
  set widths [lmap row $spare_layout {spare_row_width $row}]
  set nearest [expr {$row_origin + int(round(($y * $spare_dbu - $row_origin) / double($row_step))) * $row_step - $row_step}]
  set best {}
  for {set key [expr {$nearest - $spare_rows * $row_step}]} {$key <= $nearest + $spare_rows * $row_step} {incr key $row_step} {
    if {![dict exists $spare_row_pieces $key]} {
      continue
    }
    set places {}
    set miss 0.0
    for {set level 0} {$level < [llength $spare_layout]} {incr level} {
      set level_key [expr {$key + $level * $row_step}]
      if {![dict exists $spare_row_pieces $level_key]} {
        set places {}
        break
      }
      set fit [spare_fit $level_key $x [lindex $widths $level]]
      if {$fit eq {}} {
        set places {}
        break
      }
      lappend places [list $level_key {*}$fit [dict get $spare_row_orient $level_key]]
      set miss [expr {$miss + [lindex $fit 1]}]
    }
    if {$places eq {}} {
      continue
    }
    set miss [expr {$miss + abs($key - $nearest) / double($spare_dbu)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $places]
    }
  }
  return [lindex $best 1]
}

# GROUP PLACEMENT

set spare_count 0
set spare_centres [dict create]
foreach kind $spare_kinds {
  dict set spare_centres $kind {}
}

proc spare_place {x y} {
  global spare_block spare_layout spare_dbu spare_site spare_count spare_centres spare_tied_inputs
  set places [spare_find $x $y]
  if {$places eq {}} {
    return 0
  }
  set group [format %03d $spare_count]
  incr spare_count
  set db [ord::get_db]
  set tie_net [odb::dbNet_create $spare_block "spare_${group}_low"]
  foreach row $spare_layout place $places {
    lassign $place key start miss orient
    set cursor $start
    foreach cell $row {
      lassign $cell kind master_name
      if {$kind eq "gap"} {
        set cursor [expr {$cursor + $master_name * $spare_site}]
        continue
      }
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master "spare_${group}_$kind"]
      set width [expr {double([$master getWidth]) / $spare_dbu}]
      $inst setOrient $orient
      $inst setLocation [expr {round($cursor * $spare_dbu)}] $key
      spare_take $key $cursor [expr {$cursor + $width}]
      if {$kind eq "tie"} {
        [$inst findITerm LO] connect $tie_net
      } else {
        foreach pin [dict get $spare_tied_inputs $kind] {
          [$inst findITerm $pin] connect $tie_net
        }
        dict lappend spare_centres $kind [list [expr {$cursor + $width / 2.0}] \
          [expr {double($key) / $spare_dbu + $::spare_height / 2.0}]]
      }
      $inst setPlacementStatus FIRM
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + $width}]
    }
  }
  $tie_net setDoNotTouch 1
  return 1
}

# LATTICE
# Each rectangle of rows gets its own staggered lattice. The search below
# picks the row count, the distance of the outer lattice rows and columns
# from the edges and the widest spacing that keep every point of the
# rectangle within the lattice reach, and takes the one with fewest groups.

proc spare_lattice {width height reach} {
  set best {}
  set reach_squared [expr {$reach * $reach}]
  for {set rows 1} {$rows <= int($height / 20.0) + 1} {incr rows} {
    for {set side 0.0} {$side < $reach && $side <= $width / 2.0} {set side [expr {$side + 1.0}]} {
      if {$rows == 1} {
        set edges [list [expr {$height / 2.0}]]
      } else {
        set edges {}
        for {set edge 0.0} {$edge < $reach && 2.0 * $edge < $height} {set edge [expr {$edge + 1.0}]} {
          lappend edges $edge
        }
      }
      foreach edge $edges {
        set pitch [expr {$rows == 1 ? 0.0 : ($height - 2.0 * $edge) / ($rows - 1)}]
        set outer [expr {$reach_squared - $edge * $edge}]
        set inner [expr {$rows == 1 ? $outer : 2.0 * $pitch * $reach - $pitch * $pitch}]
        if {$outer <= 0 || $inner <= 0 || $side * $side + $pitch * $pitch / 4.0 > $reach_squared} {
          continue
        }
        set span [expr {$width - 2.0 * $side}]
        if {$span < 1e-3} {
          set columns 0
        } else {
          set columns [expr {int(ceil($span / (2.0 * sqrt(min($inner, $outer))) - 1e-9))}]
        }
        if {$rows == 1 || $columns == 0} {
          set count [expr {$rows * ($columns + 1)}]
        } else {
          set count [expr {(($rows + 1) / 2) * ($columns + 1) + ($rows / 2) * ($columns + 2)}]
        }
        if {$best eq {} || $count < [lindex $best 0]} {
          set best [list $count $rows $side $edge $pitch $columns]
        }
      }
    }
  }
  return $best
}

# Rectangles of rows with the same extent that touch.
set spans [dict create]
foreach key $spare_row_keys {
  foreach piece [dict get $spare_row_pieces $key] {
    dict lappend spans $piece $key
  }
}
set spare_regions {}
dict for {piece keys} $spans {
  lassign $piece x_min x_max
  set bottom {}
  foreach key [lsort -integer $keys] {
    if {$bottom eq {}} {
      set bottom $key
    } elseif {$key != $top} {
      lappend spare_regions [list $x_min [expr {double($bottom) / $spare_dbu}] $x_max [expr {double($top) / $spare_dbu}]]
      set bottom $key
    }
    set top [expr {$key + $row_step}]
  }
  lappend spare_regions [list $x_min [expr {double($bottom) / $spare_dbu}] $x_max [expr {double($top) / $spare_dbu}]]
}

# Where the reach needs fewer groups than the share aim, the lattice is drawn
# closer until they are enough. Clock tree and hold repair add cells later, so
# the aim sits above the lower limit of the share.
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_ANTENNACELL} && ![regexp {__(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  }
}
set group_area 0.0
foreach row $spare_layout {
  foreach cell $row {
    lassign $cell kind master
    if {$kind ni {gap tie}} {
      set master [[ord::get_db] findMaster $master]
      set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
    }
  }
}
set share [expr {$spare_share_aim / 100.0}]
set groups_wanted [expr {int(ceil($share / (1.0 - $share) * $cell_area / $group_area))}]
set regions [lsort -real -index 1 [lsort -real -index 0 $spare_regions]]
for {set lattice_reach $spare_lattice_reach} {$lattice_reach >= 20.0} {set lattice_reach [expr {$lattice_reach - 0.5}]} {
  set lattices {}
  set total 0
  foreach region $regions {
    lassign $region x_min y_min x_max y_max
    set lattice [spare_lattice [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] $lattice_reach]
    if {$lattice eq {}} {
      error "no lattice covers the row region $region"
    }
    lappend lattices $lattice
    incr total [lindex $lattice 0]
  }
  if {$total >= $groups_wanted} {
    break
  }
}
puts [format "spares: %.0f um2 of cells and %.1f um2 a group ask for %d groups, a lattice reach of %.1f um gives %d" \
  $cell_area $group_area $groups_wanted $lattice_reach $total]

set lattice_points 0
foreach region $regions lattice $lattices {
  lassign $region x_min y_min x_max y_max
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  lassign $lattice count rows side edge pitch columns
  puts [format "spares: rows %.1f %.1f to %.1f %.1f, lattice of %d rows %.1f um apart, %d columns, %d groups" \
    $x_min $y_min $x_max $y_max $rows $pitch $columns $count]
  set spacing [expr {$columns == 0 ? 0.0 : ($width - 2.0 * $side) / $columns}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$rows == 1 ? $y_min + $height / 2.0 : $y_min + $edge + $row * $pitch}]
    set xs {}
    if {$columns == 0} {
      lappend xs [expr {$x_min + $width / 2.0}]
    } elseif {$row % 2 == 0 || $rows == 1} {
      for {set column 0} {$column <= $columns} {incr column} {
        lappend xs [expr {$x_min + $side + $column * $spacing}]
      }
    } else {
      lappend xs [expr {$x_min + $side}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend xs [expr {$x_min + $side + ($column + 0.5) * $spacing}]
      }
      lappend xs [expr {$x_max - $side}]
    }
    foreach x $xs {
      incr lattice_points
      spare_place $x $y
    }
  }
}
set lattice_groups $spare_count

# EDGE GROUPS
# Samples along the middle of every row piece and the outer edges of each
# rectangle of rows. Where a group had to move
# away from its lattice point, or a rectangle of rows ends against
# another, some samples may lie beyond the aim from one kind, and more
# groups are added where they cover most of them.

set spare_samples {}
proc spare_sample_line {y low high} {
  global spare_samples spare_sample_x
  set steps [expr {max(1, int(ceil(($high - $low) / $spare_sample_x)))}]
  for {set step 0} {$step <= $steps} {incr step} {
    lappend spare_samples [list [expr {$low + ($high - $low) * $step / $steps}] $y]
  }
}
foreach key $spare_row_keys {
  foreach piece [dict get $spare_row_pieces $key] {
    spare_sample_line [expr {double($key) / $spare_dbu + $spare_height / 2.0}] {*}$piece
  }
}
# The outer edges of each rectangle of rows, where the reach is worst.
foreach region $spare_regions {
  lassign $region x_min y_min x_max y_max
  spare_sample_line $y_min $x_min $x_max
  spare_sample_line $y_max $x_min $x_max
}

set spare_bucket $spare_aim
set sample_buckets [dict create]
set index 0
foreach sample $spare_samples {
  lassign $sample x y
  dict lappend sample_buckets "[expr {int(floor($x / $spare_bucket))}],[expr {int(floor($y / $spare_bucket))}]" $index
  incr index
}
set aim_squared [expr {$spare_aim * $spare_aim}]
foreach kind $spare_kinds {
  set reach_$kind [lrepeat [llength $spare_samples] 1e12]
}

proc spare_cover {kind x y} {
  global sample_buckets spare_bucket spare_samples
  upvar #0 reach_$kind reach
  set bx [expr {int(floor($x / $spare_bucket))}]
  set by [expr {int(floor($y / $spare_bucket))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $sample_buckets $key]} {
        continue
      }
      foreach index [dict get $sample_buckets $key] {
        lassign [lindex $spare_samples $index] sx sy
        set distance [expr {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y)}]
        if {$distance < [lindex $reach $index]} {
          lset reach $index $distance
        }
      }
    }
  }
}

proc spare_open {index} {
  global spare_kinds aim_squared
  set worst 0.0
  foreach kind $spare_kinds {
    upvar #0 reach_$kind reach
    set worst [expr {max($worst, [lindex $reach $index])}]
  }
  if {$worst > $aim_squared} {
    return $worst
  }
  return 0.0
}

foreach kind $spare_kinds {
  foreach centre [dict get $spare_centres $kind] {
    spare_cover $kind {*}$centre
  }
}
set open_samples {}
for {set index 0} {$index < [llength $spare_samples]} {incr index} {
  if {[spare_open $index] > 0} {
    lappend open_samples $index
  }
}
puts "spares: $lattice_groups lattice groups leave [llength $open_samples] of [llength $spare_samples] row samples beyond $spare_aim um"

set failed_samples {}
set edge_reach_squared [expr {($spare_aim - 6.0) * ($spare_aim - 6.0)}]
while {[llength $open_samples] > 0} {
  set worst {}
  foreach index $open_samples {
    set distance [spare_open $index]
    if {$worst eq {} || $distance > [lindex $worst 0]} {
      set worst [list $distance $index]
    }
  }
  set index [lindex $worst 1]
  lassign [lindex $spare_samples $index] x y

  set near {}
  foreach other $open_samples {
    lassign [lindex $spare_samples $other] ox oy
    if {abs($ox - $x) < 2.0 * $spare_aim && abs($oy - $y) < 2.0 * $spare_aim} {
      lappend near [list $ox $oy]
    }
  }
  set candidates {}
  for {set dx -40.0} {$dx <= 40.0} {set dx [expr {$dx + 8.0}]} {
    for {set dy -40.0} {$dy <= 40.0} {set dy [expr {$dy + 8.0}]} {
      set cx [expr {$x + $dx}]
      set cy [expr {$y + $dy}]
      set gain 0
      foreach point $near {
        lassign $point ox oy
        if {($ox - $cx) * ($ox - $cx) + ($oy - $cy) * ($oy - $cy) <= $edge_reach_squared} {
          incr gain
        }
      }
      lappend candidates [list $gain [expr {$dx * $dx + $dy * $dy}] $cx $cy]
    }
  }
  set candidates [lsort -integer -decreasing -index 0 [lsort -real -index 1 $candidates]]

  set before [dict create]
  foreach kind $spare_kinds {
    dict set before $kind [llength [dict get $spare_centres $kind]]
  }
  set placed 0
  foreach candidate [lrange $candidates 0 9] {
    if {[spare_place [lindex $candidate 2] [lindex $candidate 3]]} {
      set placed 1
      break
    }
  }
  if {$placed} {
    foreach kind $spare_kinds {
      foreach centre [lrange [dict get $spare_centres $kind] [dict get $before $kind] end] {
        spare_cover $kind {*}$centre
      }
    }
  } else {
    lappend failed_samples [list $x $y]
    foreach kind $spare_kinds {
      upvar #0 reach_$kind reach
      lset reach $index 0.0
    }
  }
  set open_samples [lmap other $open_samples {expr {[spare_open $other] > 0 ? $other : [continue]}}]
}

# SPARE FLOP CLOCKS
# Each spare flop joins the domain that holds most of the flops around it,
# on the root net of that clock, so that the tree builder gives it an
# ungated leaf.

set domain_buckets [dict create]
foreach inst [$spare_block getInsts] {
  if {![scan_is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set root [scan_clock_root $clock_pin]
  if {$root eq {}} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int(floor([$box xCenter] / 100.0 / $spare_dbu))}],[expr {int(floor([$box yCenter] / 100.0 / $spare_dbu))}]"
  dict lappend domain_buckets $key [lindex $root 0]
}

set scan_enable [[$spare_block findBTerm scan_en] getNet]
set flop_domains [dict create clk 0 hclk 0]
foreach inst [$spare_block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set bx [expr {int(floor([$box xCenter] / 100.0 / $spare_dbu))}]
  set by [expr {int(floor([$box yCenter] / 100.0 / $spare_dbu))}]
  set votes [dict create clk 0 hclk 0]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {[dict exists $domain_buckets $key]} {
        foreach port [dict get $domain_buckets $key] {
          dict incr votes $port
        }
      }
    }
  }
  set port clk
  if {[dict get $votes hclk] > [dict get $votes clk]} {
    set port hclk
  }
  dict incr flop_domains $port
  [$inst findITerm CLK] connect [[$spare_block findBTerm $port] getNet]
  [$inst findITerm SCE] connect $scan_enable
}
global_connect

# SUMMARY

set spare_area 0.0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [[$inst getMaster] getArea] / double($spare_dbu * $spare_dbu)}]
  }
}
puts "spares: $spare_count groups, $lattice_groups of $lattice_points lattice points placed, [expr {$spare_count - $lattice_groups}] added at row edges"
puts "spares: [format %.0f $spare_area] um2 with their tie cells"
puts "spares: flops on clk [dict get $flop_domains clk], on hclk [dict get $flop_domains hclk]"
if {[llength $failed_samples] > 0} {
  puts "spares: no room for a group near [llength $failed_samples] row samples, such as [lindex $failed_samples 0]"
}
