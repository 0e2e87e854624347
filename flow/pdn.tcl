source flow/settings.tcl

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_cell_lib
read_liberty $sram_lib
read_db $floorplan_db
read_sdc $func_sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows, met4 straps run north and met5 straps run east, and both reach the
# die edge, where the supply pins are cut.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $m4_strap_width -pitch $m4_strap_pitch \
  -spacing [expr {$m4_strap_pitch / 2.0 - $m4_strap_width}] -offset [expr {$m4_strap_pitch / 4.0}] \
  -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4.0}] \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The met5 straps pass over each SRAM and drop onto its met4 supply stripes.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# SUPPLY PINS
# The pad ring lies north and east, so the supply pins are the north ends of the met4 straps
# and the east ends of the met5 straps, and nothing else.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu $supply_pin_length]
set supply_sources {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pin_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] eq "met4" && [$box yMax] == [$die yMax]} {
        set shape [list [$box xMin] [expr {[$box yMax] - $pin_length}] [$box xMax] [$box yMax]]
      } elseif {[$layer getName] eq "met5" && [$box xMax] == [$die xMax]} {
        set shape [list [expr {[$box xMax] - $pin_length}] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$shape
      $bpin setPlacementStatus FIRM
      lassign $shape lx ly ux uy
      dict lappend supply_sources $name [list [$layer getName] \
        [ord::dbu_to_microns [expr {($lx + $ux) / 2}]] [ord::dbu_to_microns [expr {($ly + $uy) / 2}]] \
        [ord::dbu_to_microns [expr {min($ux - $lx, $uy - $ly)}]]]
      incr pin_count
    }
  }
  if {$pin_count == 0} {
    error "no strap of $name reaches the north or east edge"
  }
  puts "$name: $pin_count supply pins"
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# IR ESTIMATE
# Before placement the taps stand in for the logic: they are spread over the rows as the cells
# will be, so each takes an equal share of the logic power. Each SRAM takes its 5 mW.
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tap_cell} {
    lappend taps [$inst getName]
  } elseif {$master eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $ir_sram_power
  }
}
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power [expr {$ir_logic_power / [llength $taps]}]
}
foreach {name volts} {VDD 1.8 VSS 0.0} {
  set source_file [file join $report_dir 3_pdn_${name}.vsrc]
  set sources [open $source_file w]
  foreach source [dict get $supply_sources $name] {
    lassign $source layer x y size
    puts $sources "$x, $y, $size, $volts"
  }
  close $sources
  tee -file [file join $report_dir 3_pdn_${name}_ir.rpt] [list analyze_power_grid -net $name -vsrc $source_file]
}

# SAVE
write_db $pdn_db
write_def [file rootname $pdn_db].def

set stage_name 3_pdn
source flow/report_timing.tcl
