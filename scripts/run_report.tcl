source flow/settings.tcl

if {![info exists ::env(DESIGN_DB)] || ![file readable $::env(DESIGN_DB)]} {
  puts "MISS DESIGN_DB is not set or not readable"
  exit 1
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
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [list [set ${corner}_cell_lib] $sram_lib]
  }
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "run_report: [file tail $::env(DESIGN_DB)], extracted parasitics, derates and uncertainty of each mode"

# UNITS
# A cell belongs to the unit named by the first part of its flat name; cells that the layout
# added carry no unit and count as glue.
proc unit_of {pin} {
  set name [get_full_name [get_property $pin instance]]
  regsub -all {\\} $name {} name
  if {[regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return glue
}

proc path_table {scene side count} {
  set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count $count -sort_by_slack]
  set rows 0
  foreach path $paths {
    if {$rows >= $count} break
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set units {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set unit port
      } else {
        set unit [unit_of $pin]
      }
      if {[lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    puts [format "PATH %s %s %8.3f  %s -> %s  units: %s" $scene $side [get_property $path slack] $start $end [join $units " > "]]
    incr rows
  }
  if {$rows == 0} {
    puts "MISS $scene $side: no path found"
    incr ::misses
  }
}

# WORST PATHS
set misses 0
foreach mode {func shift} {
  path_table ${mode}_slow max 5
  path_table ${mode}_fast min 5
}

# SRAM INPUT SLEW
# Inputs held by a tie cell never switch, so their slew is left out.
proc tied {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match *__conb_* [get_property [get_property $driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Worst slew of each SRAM and pin group at the slow corner, and of each group over all SRAMs,
# against the flow's limit.
set slew_limit $::env(SRAM_INPUT_SLEW)
set_scene func_slow
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_master"]
set groups {address {addr0* addr1*} mask {wmask0*} data {din0*} chip_select {csb0 csb1} write_enable {web0}}
foreach {group patterns} $groups {
  set worst($group) 0.0
  set worst_pin($group) none
}
puts [format "SLEW %-34s %s" "SRAM, worst slew at ss (ns)" [join [lmap {group patterns} $groups {format %7s [lindex [split $group _] 0]}]]]
foreach sram $sram_cells {
  set row [format "%-34s" [get_full_name $sram]]
  foreach {group patterns} $groups {
    set sram_worst {}
    foreach pattern $patterns {
      foreach pin [get_pins -of_objects $sram -filter "name =~ $pattern"] {
        if {[tied $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq {}} {
          puts "MISS no slew at [get_full_name $pin]"
          incr misses
          continue
        }
        if {$sram_worst eq {} || $slew > $sram_worst} {
          set sram_worst $slew
        }
        if {$slew > $worst($group)} {
          set worst($group) $slew
          set worst_pin($group) [get_full_name $pin]
        }
      }
    }
    if {$sram_worst eq {}} {
      append row [format " %7s" tied]
    } else {
      append row [format " %7.3f" $sram_worst]
    }
  }
  puts "SLEW $row"
}
foreach {group patterns} $groups {
  puts [format "FIGURE sram_%s_slew_ns %.3f %s" $group $worst($group) $worst_pin($group)]
  if {$worst_pin($group) eq "none"} {
    puts "MISS no slew found at the SRAM $group pins"
    incr misses
  } elseif {$worst($group) > $slew_limit} {
    puts [format "MISS %s reaches %.3f ns, above %.2f ns" $worst_pin($group) $worst($group) $slew_limit]
    incr misses
  }
}

if {$misses > 0} {
  puts "run_report: FAIL, $misses misses"
  exit 1
}
puts "run_report: PASS"
