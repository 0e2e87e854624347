# DESIGN
set design_name sdd
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
set thread_count $::env(THREADS)

# LIBRARIES
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set slow_corner ss_100C_1v60
set typical_corner tt_025C_1v80
set fast_corner ff_n40C_1v95
set slow_cell_lib [file join $cell_lib_dir sky130_fd_sc_hd__${slow_corner}.lib]
set typical_cell_lib [file join $cell_lib_dir sky130_fd_sc_hd__${typical_corner}.lib]
set fast_cell_lib [file join $cell_lib_dir sky130_fd_sc_hd__${fast_corner}.lib]
set tech_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set rc_setup [file join $platform_dir setRC.tcl]

# The SRAM views are run-time copies made by the build (see the Makefile).
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lib [file join $build_dir views ${sram_master}_TT_1p8V_25C.lib]
set sram_lef [file join $build_dir views ${sram_master}.lef]

# and2_0 is barred because its npc shape comes within 0.27 um of a decap cell's beside it, which
# broke rule npc.2 at 55 of its 259 instances in the first routed layout.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}
set tie_cell sky130_fd_sc_hd__conb_1
set tie_high_pin HI
set tie_low_pin LO

# SYNTHESIS
set func_sdc constraints/sdd_func.sdc
set shift_sdc constraints/sdd_shift.sdc
set synth_netlist [file join $build_dir 1_synth.v]
set reset_ports {rst_n hresetn}

# FLOORPLAN
# The outline was frozen with the RTL. It is a 2:1 rectangle at 46% utilization (cells with
# spares, taps and macros over the core) of the routed design of run r06: 770,141 + 37,377 +
# 1,716,413 = 2,523,931 um2 needs a core of 5.487 mm2, and (2H - 20)(H - 20) = 5.487 mm2 gives
# H = 1671.3 um, taken up to 1672 um.
set site unithd
set die_width 3344.0
set die_height 1672.0
set frozen_outline {3344.0 1672.0}   ;# um, held by the floorplan check
set core_margin 10.0
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer met2
set pin_pitch 5.52
set pin_size {0.28 2.0}
set pin_group_margin 120.0
# Ports in the order of the interface, a bus by its name. The west group starts pin_group_margin
# from the west corner, under the ingress, and the east group ends as far from the east corner.
set pin_groups {
  west {clk rst_n smp_valid smp_first smp_sym smp_data}
  east {hclk hresetn hsel haddr htrans hwrite hsize hready hwdata hrdata hreadyout hresp
    rpt_valid rpt_ready rpt_data irq test_mode scan_en scan_in scan_out}
}
set sram_channel 60.0
set sram_band 150.0
set sram_row_grid 6.9
set sram_row_grid_offset 0.8
set south_band_top 350.0
# SRAM slots: column and row of each instance. Row A (north) is mirrored, row B is not.
set sram_slots {
  g_lane[0].u_lane.u_sram.u_macro {west_outer a}
  g_lane[1].u_lane.u_sram.u_macro {west_inner a}
  g_lane[2].u_lane.u_sram.u_macro {west_outer b}
  g_lane[3].u_lane.u_sram.u_macro {west_inner b}
  g_lane[4].u_lane.u_sram.u_macro {east_inner b}
  g_lane[5].u_lane.u_sram.u_macro {east_outer b}
  g_lane[6].u_lane.u_sram.u_macro {east_inner a}
  g_lane[7].u_lane.u_sram.u_macro {east_outer a}
  u_wpos.u_sram.u_macro {centre a}
}
# Row regions in the order they are laid, each by its west, south, east and north edges. An edge
# is core, south_band, row_a or row_b, or a column, with .lx, .ly, .ux or .uy, and may add or
# take a channel: the south band over the pins, the centre column under SRAM 9 and the band
# inside each wing.
set row_regions {
  {core.lx core.ly core.ux south_band.uy}
  {west_inner.ux+channel south_band.uy east_inner.lx-channel row_a.ly-channel}
  {west_outer.lx row_b.uy+channel west_inner.ux row_a.ly-channel}
  {east_inner.lx row_b.uy+channel east_outer.ux row_a.ly-channel}
}
set channel_max_gap 300.0
set mouth_depth 25.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set min_row_width 14.0
# SRAM driver strips: rows along the port 0 face of each SRAM row, beyond the grid halo, closed
# to all but the buffers that drive SRAM inputs.
set driver_strip_rows 6
set driver_strip_gap 2.0
set driver_strip_overhang 40.0
set floorplan_db [file join $build_dir 2_floorplan.odb]

# POWER GRID
# Supply enters only at the north ends of the met4 straps and the east ends of the met5 straps.
# Signals never use met5, so its straps are wide. Signals do use met4, so its straps are sparse
# and take 6% of the layer. Seen as a sheet fed from the east edge alone, the met5 mesh of one
# rail has 0.0285 x 27.2 / 3.2 = 0.24 ohm a square, and a uniform load J over the core width W
# drops 0.24 x J x W^2 / 2, about 14 mV (0.8%) at 105 mW. That is 45 mW in the SRAMs and 60 mW
# of logic, about twice a hand estimate for 11,000 flops, their clock tree and the datapath at
# 78 MHz. The pdn stage checks this with the taps standing in for the logic. The limit is 3%.
set rail_width 0.48
set m4_strap_width 1.6
set m4_strap_pitch 54.28
set m5_strap_width 3.2
set m5_strap_pitch 27.2
set supply_pin_length 2.0
# met4 straps stop 10 um short of each SRAM, so that the router can reach its met4 pins.
set sram_grid_halo 10.0
set ir_sram_power 0.005
set ir_logic_power 0.060
set pdn_db [file join $build_dir 3_pdn.odb]

# PLACEMENT
# The released layout of sdd placed its strip scan repeaters before legalization alone. Looking
# again on the legal placement would add four, none of them over a limit in its sign-off.
set strip_scan_recheck 0
# The released layout of sdd drives its strip spare flops' scan enable through the repaired
# tree alone (span 0).
set strip_scan_enable_span 0

# CHECKS
set limits_file signoff/sdd.limits.toml

# LEVEL
# A derivative level, such as sdd6, sets its own figures after these in the file that
# FLOW_LEVEL_SETTINGS names.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
  source $::env(FLOW_LEVEL_SETTINGS)
}
