source flow/sdd6.tcl

# FIRST SKETCH OF RUN R13
# Each wing keeps its two columns. Row A is full and row B holds the wing's third lane in its
# inner column, nearest the centre. The outer slot of row B becomes rows, from the south band
# up to the wing's band and from the core edge to the channel of the inner SRAM.
set sram_slots {
  g_lane[0].u_lane.u_sram.u_macro {west_outer a}
  g_lane[1].u_lane.u_sram.u_macro {west_inner a}
  g_lane[2].u_lane.u_sram.u_macro {west_inner b}
  g_lane[3].u_lane.u_sram.u_macro {east_inner b}
  g_lane[4].u_lane.u_sram.u_macro {east_inner a}
  g_lane[5].u_lane.u_sram.u_macro {east_outer a}
  u_wpos.u_sram.u_macro {centre a}
}
set row_regions {
  {core.lx core.ly core.ux south_band.uy}
  {west_inner.ux+channel south_band.uy east_inner.lx-channel row_a.ly-channel}
  {west_outer.lx row_b.uy+channel west_inner.ux row_a.ly-channel}
  {east_inner.lx row_b.uy+channel east_outer.ux row_a.ly-channel}
  {core.lx south_band.uy west_inner.lx-channel row_b.uy+channel}
  {east_inner.ux+channel south_band.uy core.ux row_b.uy+channel}
}
