source flow/settings.tcl
set_thread_count $thread_count

foreach name {DESIGN_DB SPEF_FILE SDC_FILE CORNER SLACK_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS $name is not set"
    exit 1
  }
}
foreach file [list $::env(DESIGN_DB) $::env(SPEF_FILE) $::env(SDC_FILE) $sram_lib] {
  if {![file readable $file]} {
    puts "MISS no file $file"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  puts "MISS CORNER must be slow, typical or fast, not $corner"
  exit 1
}

# The layout tool's own timing settings, if any, come from the hook.
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
  puts "port_slacks: hook $::env(TIMING_HOOK)"
}

# DATABASE AND PARASITICS
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_cell_lib]
read_liberty $sram_lib
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The mode's constraints as sign-off reads them: the tree counts as built for the port budgets,
# and every clock is propagated. The SDC asks for clock arrivals before its set_load, so the
# parasitics are read again after it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# WORST SLACK OF EACH PORT
# Each side gives the port's slack and the pin at the other end of its worst path.
proc worst_path {side direction port} {
  set end_side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  set worst_slack 1e30
  foreach path [find_timing_paths -path_delay $side $end_side $port -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $path
    }
  }
  if {$worst eq {}} {
    return [list none -]
  }
  set far [expr {$direction eq "input" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
  return [list [format %.6f $worst_slack] [get_full_name $far]]
}

set rows {}
set timed 0
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    lassign [worst_path max $direction $port] setup setup_far
    lassign [worst_path min $direction $port] hold hold_far
    lappend rows [join [list $name $direction $setup $setup_far $hold $hold_far] \t]
    if {$setup ne "none" || $hold ne "none"} {
      incr timed
    }
  }
}
if {$timed == 0} {
  puts "MISS no port of $::env(DESIGN_DB) has a timed path"
  exit 1
}
file mkdir [file dirname $::env(SLACK_FILE)]
set file [open $::env(SLACK_FILE) w]
puts $file [join {port direction setup_slack_ns setup_path_end hold_slack_ns hold_path_end} \t]
puts $file [join [lsort $rows] \n]
close $file
puts "port_slacks: [llength $rows] ports, $timed with a timed path, in $::env(SLACK_FILE)"
