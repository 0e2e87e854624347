source flow/settings.tcl

# STAGE
# NETLIST_DB and NETLIST_FILE pick another database, such as a later stage.
set netlist_db [file join $build_dir 4_place.odb]
if {[info exists ::env(NETLIST_DB)]} {
  set netlist_db $::env(NETLIST_DB)
}
set netlist_file "[file rootname $netlist_db].v"
if {[info exists ::env(NETLIST_FILE)]} {
  set netlist_file $::env(NETLIST_FILE)
}

# NETLIST
read_db $netlist_db
write_verilog $netlist_file
puts "netlist: $netlist_file from $netlist_db"
