source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
set corner_name [set ${corner}_corner]

# DATABASE AT ONE CORNER
# Each corner gets a session of its own, because with both corners loaded a model can take
# the slow corner's clock-to-output figures.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_cell_lib]
read_liberty $sram_lib
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS WITHOUT DRIVERS
# The model would count each port's driving cell into the arcs of that port, where the
# integrator's own driver belongs, so the drivers are left out.
set work_dir [file join [file dirname $::env(MODEL_FILE)] work]
file mkdir $work_dir
set model_sdc [file join $work_dir [file rootname [file tail $::env(MODEL_FILE)]].sdc]
set source [open $::env(SDC_FILE)]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "views_liberty: $dropped set_driving_cell lines left out of $model_sdc"
read_sdc $model_sdc

# MODEL
# The layout tool's own settings for the model writer come from the hook.
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}
write_timing_model -library_name [file rootname [file tail $::env(MODEL_FILE)]] -cell_name $design_name $::env(MODEL_FILE)
puts "views_liberty: $::env(MODEL_FILE), corner $corner_name"
