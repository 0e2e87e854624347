source flow/settings.tcl

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}

if {![info exists ::env(DESIGN_DB)]} {
  puts "MISS DESIGN_DB is not set"
  exit 1
}
if {![file readable $::env(DESIGN_DB)]} {
  puts "MISS no file $::env(DESIGN_DB)"
  exit 1
}

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $typical_cell_lib
read_liberty $fast_cell_lib
read_liberty $sram_lib
read_db $::env(DESIGN_DB)
source $rc_setup
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $extraction_rules

set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set scenes {}
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [list [set ${corner}_cell_lib] $sram_lib]
    lappend scenes ${mode}_$corner
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted, a placed one estimated.
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
    break
  }
}
if {$routed_nets > 0} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "clock_report: [file tail $::env(DESIGN_DB)], parasitics $parasitics"

# LATENCIES
# A pin counts with the mean of its early and late arrival of the rising clock edge. SRAM
# clock pins are kept apart from the registers, and clock gates are left out.
proc arrival {scene clock pin} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $report "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return {}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

set clock_modes {core_clk func fabric_clk func scan_clk shift}
set sram_clocks {core_clk scan_clk}
set sram_tolerance 0.1  ;# ns
foreach {clock mode} $clock_modes {
  foreach corner {slow typical fast} {
    set scene ${mode}_$corner
    set_scene $scene
    set registers {}
    set srams {}
    set unread 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_property $pin instance] ref_name]
      if {$master eq $sram_master || [string match *sdlclkp* $master]} continue
      set latency [arrival $scene $clock $pin]
      if {$latency eq {}} {
        incr unread
        continue
      }
      lappend registers $latency
    }
    # The SRAM launches read data on the falling edge, so it is no rising-edge register and is
    # found by its clock pins.
    foreach pin [get_pins -hierarchical {*/clk0 */clk1}] {
      if {[get_property [get_property $pin instance] ref_name] ne $sram_master} continue
      set latency [arrival $scene $clock $pin]
      if {$latency ne {}} {
        lappend srams $latency
      }
    }
    set name ${clock}_${corner}
    if {$unread > 0} {
      miss "$name: $unread register clock pins without an arrival"
    }
    if {[llength $registers] == 0} {
      miss "$name: no register latency found"
      continue
    }
    lassign [spread $registers] low mean high
    figure ${name}_registers [llength $registers]
    figure ${name}_latency_min_ns [format %.3f $low]
    figure ${name}_latency_mean_ns [format %.3f $mean]
    figure ${name}_latency_max_ns [format %.3f $high]
    figure ${name}_skew_ns [format %.3f [expr {$high - $low}]]
    if {$clock ni $sram_clocks} continue
    if {[llength $srams] == 0} {
      miss "$name: no SRAM clock pin latency found"
      continue
    }
    lassign [spread $srams] sram_low sram_mean sram_high
    figure ${name}_sram_pins [llength $srams]
    figure ${name}_sram_latency_min_ns [format %.3f $sram_low]
    figure ${name}_sram_latency_max_ns [format %.3f $sram_high]
    figure ${name}_sram_offset_ns [format %.3f [expr {max(abs($sram_low - $mean), abs($sram_high - $mean))}]]
    # SRAM pins belong on the register tree. One clocked well outside the registers' own spread
    # sits on a tree of its own. The tolerance covers the wire from a leaf to a pin on the far
    # edge of the macro. In shift mode the spread takes in the fabric tree too, so only the
    # functional clock is held to it.
    if {$clock eq "core_clk" && ($sram_low < $low - $sram_tolerance || $sram_high > $high + $sram_tolerance)} {
      miss [format "%s: SRAM clock pins at %.3f to %.3f ns, outside the registers' %.3f to %.3f ns" \
        $name $sram_low $sram_high $low $high]
    }
  }
}

if {[llength $misses] > 0} {
  puts "clock_report: FAIL, [llength $misses] misses"
  exit 1
}
puts "clock_report: PASS"
