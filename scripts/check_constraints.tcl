# Reads the placed design with each mode's constraints and lists every gap that check_setup
# finds. rst_n alone has no input delay, because a maximum delay bounds it instead. The make
# target also fails on any constraint that matched nothing, from the log.
source flow/settings.tcl
read_liberty $slow_cell_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(DESIGN_DB)

set mode $::env(MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
if {[info exists ::env(SDC_FILE)]} {
  set sdc $::env(SDC_FILE)
}
puts "mode $mode: $sdc"
read_sdc $sdc

set gaps 0
with_output_to_variable found {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay}
with_output_to_variable inputs {check_setup -verbose -no_input_delay}
set inputs [regsub {Warning: There is 1 input port missing set_input_delay\.\s+rst_n\s*} $inputs ""]
foreach text [list $found $inputs] {
  if {[string trim $text] ne ""} {
    puts "MISS mode $mode:\n$text"
    incr gaps
  }
}

if {$gaps} {
  error "check_constraints: $gaps gaps in mode $mode"
}
puts "check_constraints: mode $mode PASS"
