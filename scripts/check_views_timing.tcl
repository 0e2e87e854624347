source flow/settings.tcl
set_thread_count $thread_count

# The layout tool's own timing settings, the same as the model writer's, come from the hook.
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}

# VIEW is full (the netlist and SPEF views with the mode's constraints) or model (the timing
# model in a wrapper), which both write the worst slack of every port under the same port
# constraints; sdc, which reads a constraints view alone; or sdc_slack, which writes the worst
# slack of each path group under a constraints file.
set view $::env(VIEW)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The same port constraints serve both sessions: the mode's clocks, case analysis, loads and
# exceptions, with zero port delays against the clock of each port and no uncertainty. The
# model carries the derates in its checks but not in its delays, as a top applies them to its
# instances, so both sessions take the global derates. Only the full session takes the derates
# of the SRAM cells, which the model session lacks. A maximum delay from a port bounds a path
# to a pin inside the block, which the model cannot show, so it is left out of both.
proc port_constraints {written} {
  set kept {}
  set cell_derates {}
  set ports {}
  set bounds {}
  foreach line [split [string map [list "\\\n" " "] [read_text $written]] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> side clock port]} {
      if {[dict exists $ports $port] && [dict get $ports $port] ne [list $side $clock]} {
        error "check_views_timing: $port has delays against more than one clock"
      }
      dict set ports $port [list $side $clock]
      continue
    }
    if {[regexp {^set_timing_derate .*\[get_} $line]} {
      lappend cell_derates $line
      continue
    }
    if {[regexp {^set_(max|min)_delay .*-from \[get_ports } $line]} {
      lappend bounds $line
      continue
    }
    if {[regexp {^(set_clock_uncertainty|set_driving_cell|set_input_transition) } $line]} {
      continue
    }
    lappend kept $line
  }
  dict for {port side_clock} $ports {
    lassign $side_clock side clock
    lappend kept "set_${side}_delay 0.0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
  }
  foreach bound $bounds {
    puts "check_views_timing: left out, as the model cannot show it: $bound"
  }
  return [list [join $kept "\n"] [join $cell_derates "\n"] $ports]
}

proc write_port_slacks {path} {
  set rows {}
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      lappend rows [format "%s\t%s\t%s\t%s" [get_full_name $port] $direction \
        [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  set file [open $path w]
  puts $file "port\tdirection\tsetup_slack_ns\thold_slack_ns"
  puts $file [join [lsort $rows] "\n"]
  close $file
  puts "check_views_timing: slacks of [llength $rows] ports in $path"
}

if {$view eq "full"} {
  # NETLIST AND PARASITICS
  read_liberty [set ${corner}_cell_lib]
  read_liberty $sram_lib
  read_verilog $::env(NETLIST_FILE)
  link_design $design_name
  read_spef $::env(SPEF_FILE)

  # MODE CONSTRAINTS WITHOUT DRIVERS
  set mode_sdc [file join $work_dir mode.sdc]
  set lines {}
  foreach line [split [read_text $::env(SDC_FILE)] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  write_text $mode_sdc [join $lines "\n"]
  read_sdc $mode_sdc
  set written [file join $work_dir written.sdc]
  write_sdc -digits 6 $written

  lassign [port_constraints $written] constraints cell_derates ports
  write_text [file join $work_dir ports.sdc] "$constraints\n"
  set file [open [file join $work_dir port_clocks.tsv] w]
  puts $file "port\tside\tclock"
  dict for {port side_clock} $ports {
    puts $file "$port\t[join $side_clock \t]"
  }
  close $file

  # FULL TIMING UNDER THE PORT CONSTRAINTS
  # Linking again clears the constraints, so the parasitics are read again.
  link_design $design_name
  read_spef $::env(SPEF_FILE)
  write_text [file join $work_dir ports_full.sdc] "$constraints\n$cell_derates\n"
  read_sdc [file join $work_dir ports_full.sdc]
  write_port_slacks [file join $work_dir full_slacks.tsv]
} elseif {$view eq "model"} {
  # MODEL IN A WRAPPER
  read_liberty $::env(MODEL_FILE)
  read_verilog $::env(WRAPPER_FILE)
  link_design ${design_name}_wrapper
  read_sdc [file join $work_dir ports.sdc]
  write_port_slacks [file join $work_dir model_slacks.tsv]
} elseif {$view eq "sdc"} {
  # STANDALONE READBACK
  # A fresh session with no helper: the constraints must read without error, and the timer
  # writes them back for the port count.
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "check_views_timing: $command exists before the constraints are read"
    }
  }
  read_liberty [set ${corner}_cell_lib]
  read_liberty $sram_lib
  read_verilog $::env(NETLIST_FILE)
  link_design $design_name
  read_spef $::env(SPEF_FILE)
  read_sdc $::env(SDC_FILE)
  write_sdc -digits 6 [file join $work_dir written.sdc]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  puts "check_views_sdc: read $::env(SDC_FILE)"
} elseif {$view eq "sdc_slack"} {
  # WORST SLACK OF EACH PATH GROUP
  # SDC_FILE may source the helper, so the tree counts as built.
  read_liberty [set ${corner}_cell_lib]
  read_liberty $sram_lib
  read_verilog $::env(NETLIST_FILE)
  link_design $design_name
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set slacks {}
  foreach side {max min} {
    with_output_to_variable report [list report_checks -path_delay $side -format end -group_path_count 1 -digits 6]
    set group ""
    foreach line [split $report "\n"] {
      if {[regexp {^\S+ group (\S+)} $line -> group]} continue
      if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> value]} {
        dict set slacks $group $side $value
        set group ""
      }
    }
  }
  set file [open $::env(SLACK_FILE) w]
  puts $file "group\tsetup_slack_ns\thold_slack_ns"
  dict for {group sides} $slacks {
    set setup [expr {[dict exists $sides max] ? [dict get $sides max] : "INF"}]
    set hold [expr {[dict exists $sides min] ? [dict get $sides min] : "INF"}]
    puts $file "$group\t$setup\t$hold"
  }
  close $file
  puts "check_views_timing: [dict size $slacks] path groups in $::env(SLACK_FILE)"
} else {
  error "check_views_timing: VIEW must be full, model, sdc or sdc_slack, not $view"
}
