# SCAN SETTINGS

set scan_core_chains 14
set scan_fabric_chains 2
set scan_strip_width 60.0                  ;# um, width of one pass of a chain
set scan_window 60                         ;# flops looked ahead when untangling a chain
set scan_sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$}  ;# first flop of sdd_sync and sdd_reset_sync
set scan_port_buffer sky130_fd_sc_hd__buf_2

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_um {dbu} {
  return [expr {double($dbu) / [[scan_block] getDbUnitsPerMicron]}]
}

proc scan_is_flop {master} {
  return [regexp {^sky130_fd_sc_hd__s(e?)df[a-z]+_[0-9]+$} [$master getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# CLOCK ROOTS
# Follows a clock pin back through buffers, inverters and clock gates to the
# port. Returns {port gated inverted}, or {} when the clock comes from elsewhere.

proc scan_clock_root {iterm} {
  set gated 0
  set inverted [string match *_N [[$iterm getMTerm] getName]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated $inverted]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# FLOP SWAP

proc scan_twin {base drive} {
  set db [ord::get_db]
  set twin [$db findMaster "sky130_fd_sc_hd__s${base}_${drive}"]
  if {$twin ne "NULL"} {
    return $twin
  }
  foreach other {1 2 4} {
    if {$other > $drive} {
      set twin [$db findMaster "sky130_fd_sc_hd__s${base}_${other}"]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  foreach other {4 2 1} {
    set twin [$db findMaster "sky130_fd_sc_hd__s${base}_${other}"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return NULL
}

proc swap_scan_flops {} {
  set block [scan_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
  }

  set flops {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $name -> base drive]} {
      lappend flops [list $inst $base $drive]
    } elseif {[[$inst getMaster] isSequential] && ![scan_is_flop [$inst getMaster]]} {
      dict incr kept $name
    }
  }

  set swapped {}
  foreach flop $flops {
    lassign $flop inst base drive
    set twin [scan_twin $base $drive]
    if {$twin eq "NULL"} {
      error "no scan flop for [[$inst getMaster] getName] ([$inst getName])"
    }
    dict incr swapped "[[$inst getMaster] getName] -> [$twin getName]"

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set dont_touch [$inst isDoNotTouch]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    foreach {pin net} $pins {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    if {$dont_touch} {
      $new setDoNotTouch 1
    }
  }
  global_connect

  dict for {change count} $swapped {
    puts "scan: $count x $change"
  }
  dict for {name count} $kept {
    puts "scan: $count x $name left as it is (not a flip-flop)"
  }
  puts "scan: [llength $flops] flops swapped"
}

# CHAIN STITCHING

proc scan_domain_flops {} {
  set block [scan_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_flop [$inst getMaster]]} {
      continue
    }
    set enable [[$inst findITerm SCE] getNet]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    set root [scan_clock_root $clock_pin]
    if {$root eq {}} {
      error "clock of [$inst getName] traces to no clock port"
    }
    if {$enable eq "NULL" || ![scan_from_enable $enable $scan_enable]} {
      error "SCE of [$inst getName] is not on scan_en"
    }
    lassign $root port gated inverted
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [scan_um $x] [scan_um $y] $inverted]
  }
  return $domains
}

# Placement and repair put the SCE pins behind buffers and pairs of inverters.
proc scan_from_enable {net scan_enable} {
  set inverted 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq $scan_enable} {
      return [expr {!$inverted}]
    }
    set driver [scan_driver $net]
    if {$driver eq {}} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clk)?buf_} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Cuts the flops into equal slices by x, then walks each slice in strips,
# up the first and down the next, so that every chain starts and ends low.
proc scan_order {flops chains strip_width} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total) / $chains}]
    set last [expr {(($chain + 1) * $total) / $chains - 1}]
    set slice [lrange $flops $first $last]
    if {[llength $slice] == 0} {
      error "scan chain $chain would be empty"
    }
    set left [lindex $slice 0 1]
    set right [lindex $slice end 1]
    set strips [expr {max(2, 2 * int(round(($right - $left) / (2.0 * $strip_width))))}]
    set width [expr {max(1e-3, ($right - $left) / $strips)}]
    set buckets [lrepeat $strips {}]
    foreach flop $slice {
      set strip [expr {min($strips - 1, int(([lindex $flop 1] - $left) / $width))}]
      lset buckets $strip [linsert [lindex $buckets $strip] end $flop]
    }
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      if {$strip % 2 == 0} {
        set direction -increasing
      } else {
        set direction -decreasing
      }
      lappend order {*}[lsort -real $direction -index 2 [lindex $buckets $strip]]
    }
    lappend result $order
  }
  return $result
}

# Reverses stretches of a chain wherever that shortens it (2-opt), looking a
# window of flops ahead. Both ends stay where they are.
proc scan_untangle {order window} {
  set count [llength $order]
  set xs [lmap flop $order {lindex $flop 1}]
  set ys [lmap flop $order {lindex $flop 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set next [expr {$i + 1}]
      for {set j [expr {$i + 2}]} {$j < min($count - 1, $i + $window)} {incr j} {
        set after [expr {$j + 1}]
        set before [expr {abs([lindex $xs $i] - [lindex $xs $next]) + abs([lindex $ys $i] - [lindex $ys $next]) \
          + abs([lindex $xs $j] - [lindex $xs $after]) + abs([lindex $ys $j] - [lindex $ys $after])}]
        set swapped [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j]) \
          + abs([lindex $xs $next] - [lindex $xs $after]) + abs([lindex $ys $next] - [lindex $ys $after])}]
        if {$swapped < $before - 1e-6} {
          foreach name {order xs ys} {
            set $name [lreplace [set $name] $next $j {*}[lreverse [lrange [set $name] $next $j]]]
          }
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Falling-edge flops go to the head of a chain, so that no bit is shifted
# twice in one cycle. A synchronizer's first stage must not end a chain,
# because the crossing checks then see it drive the scan output.
proc scan_fix_ends {order} {
  global scan_sync_first_stage
  set falling {}
  set rising {}
  foreach flop $order {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat $falling $rising]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![regexp $scan_sync_first_stage [[lindex $flop 0] getName]] && ![lindex $flop 3]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain holds only synchronizer first stages or falling-edge flops"
  }
  set flop [lindex $order $index]
  return [linsert [lreplace $order $index $index] end $flop]
}

proc scan_output_net {inst index} {
  set block [scan_block]
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_q_$index"]
    $q connect $net
  }
  return $net
}

proc scan_rewire_output {port net near} {
  global scan_port_buffer
  set block [scan_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [scan_driver $port_net]
  if {$driver eq {}} {
    error "$port has no driver to replace"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *__conb_* $master]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_[regsub -all {[^0-9]} $port {}]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return
  }
  set input [$inst findITerm A]
  if {[regexp {__buf_} $master] && $input ne "NULL"} {
    set tie [scan_driver [$input getNet]]
    if {$tie ne {} && [string match *__conb_* [[[$tie getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      return
    }
  }
  error "$port is driven by $master [$inst getName], not by a tie"
}

proc scan_remove_idle_ties {} {
  set removed 0
  foreach inst [[scan_block] getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc stitch_scan_chains {chain_file} {
  global scan_core_chains scan_fabric_chains scan_strip_width scan_window scan_sync_first_stage
  set block [scan_block]
  set domains [scan_domain_flops]

  set sync_stages 0
  foreach inst [$block getInsts] {
    if {[regexp $scan_sync_first_stage [$inst getName]]} {
      incr sync_stages
    }
  }
  if {$sync_stages == 0} {
    error "no flop matches $scan_sync_first_stage, so chain ends cannot avoid synchronizers"
  }
  puts "scan: $sync_stages synchronizer first stages kept off the chain ends"

  set plan {}
  foreach {port clock count} [list clk core_clk $scan_core_chains hclk fabric_clk $scan_fabric_chains] {
    if {![dict exists $domains $port]} {
      error "no scan flops on $port"
    }
    foreach order [scan_order [dict get $domains $port] $count $scan_strip_width] {
      lappend plan [list $clock $port [scan_fix_ends [scan_untangle $order $scan_window]]]
    }
  }
  foreach port [dict keys $domains] {
    if {$port ni {clk hclk}} {
      error "scan flops clocked from $port, which has no chains"
    }
  }

  set file [open $chain_file w]
  puts $file "# Generated by flow/scan.tcl: chain, clock, clock port, length, then its flops from scan_in to scan_out."
  puts $file "# Flop names are those of the layout database, where brackets in a name are escaped."
  set index 0
  for {set chain 0} {$chain < [llength $plan]} {incr chain} {
    lassign [lindex $plan $chain] clock port order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      error "scan_in\[$chain\] has no net"
    }
    puts $file "chain $chain $clock $port [llength $order]"
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $net
      set net [scan_output_net $inst [incr index]]
      puts $file "  [$inst getName]"
    }
    set tail_inst [lindex $order end 0]
    scan_rewire_output "scan_out\[$chain\]" $net $tail_inst
    set tail [$tail_inst getName]
    if {[regexp $scan_sync_first_stage $tail]} {
      error "scan chain $chain ends on synchronizer stage $tail"
    }
    puts "scan: chain $chain on $clock, [llength $order] flops, ends at $tail"
  }
  close $file
  puts "scan: [scan_remove_idle_ties] tie cells left idle and removed"
  global_connect
}
