# SIX-LANE DERIVATIVE
# Figures of the sdd6 layout that differ from those of sdd, read after flow/settings.tcl.

# FLOORPLAN
# The outline is a 2:1 rectangle at 46% utilization (cells with spares, taps and macros over the
# core) of the first routed layout, of run r13 at the estimated 3,046 x 1,523 um: 725,279 +
# 39,834 + 1,334,988 = 2,100,101 um2 needs a core of 4.565 mm2, and (2H - 20)(H - 20) =
# 4.565 mm2 gives H = 1525.9 um, taken up to 1526 um (run r14).
set die_width 3052.0
set die_height 1526.0
set frozen_outline {3052.0 1526.0}
# The lower die brings SRAM row B down to y = 383 um, so the south band ends 3 um short of its
# channel.
set south_band_top 320.0

# One column per wing at the core edges holds rows A and B, and the third lane of each wing
# stands beside SRAM 9 in row A, so lanes 0 to 2 lie west and 3 to 5 east in electrode order.
# The logic below row A is one field from channel to channel. Run r13 chose this over two
# columns a wing, which read out over longer paths and missed setup further at placement.
set sram_slots {
  g_lane[0].u_lane.u_sram.u_macro {west_outer a}
  g_lane[1].u_lane.u_sram.u_macro {west_outer b}
  g_lane[2].u_lane.u_sram.u_macro {centre_west a}
  g_lane[3].u_lane.u_sram.u_macro {centre_east a}
  g_lane[4].u_lane.u_sram.u_macro {east_outer b}
  g_lane[5].u_lane.u_sram.u_macro {east_outer a}
  u_wpos.u_sram.u_macro {centre a}
}
set row_regions {
  {core.lx core.ly core.ux south_band.uy}
  {west_outer.ux+channel south_band.uy east_outer.lx-channel row_a.ly-channel}
  {west_outer.lx row_b.uy+channel west_outer.ux row_a.ly-channel}
  {east_outer.lx row_b.uy+channel east_outer.ux row_a.ly-channel}
}

# PLACEMENT
# Legalization moved a scan successor of a strip spare flop 480 um south, and the flop then drove
# it at 1.33 ns of slew at ss (run r15), so the strip scan repeaters are looked for again.
set strip_scan_recheck 1

# Eight spare flops along the strip above the centre SRAMs took scan enable from one buffer
# across the channel, over about 1.5 mm of wire, and sign-off read 0.586 ns of slew at ss at
# the farthest (run r18). Repair cannot buffer inside a strip, so the strip's flops get their
# own buffers, one for each 200 um of strip.
set strip_scan_enable_span 200.0

# CHECKS
set limits_file signoff/sdd6.limits.toml
