source flow/settings.tcl
set_thread_count $thread_count

# The slow corner takes the kit's maximum RC rules and the fast corner its minimum ones, as
# sign-off does.
set rc_corner [dict get {slow max fast min} $::env(CORNER)]
set rc_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.${rc_corner}.calibre]

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FINAL_DEF)

# EXTRACTION
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF_FILE)
puts "spef: $::env(SPEF_FILE), $rc_corner RC from [file tail $rc_rules]"
