kind = "block"
kit = "sky130hd"
# Twice an estimate of about 36,000 cells at six lanes: the specification's 38,000 less two
# lanes.
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.9
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*"]
modes = ["func"]
input_ns = [0.0, 9.4]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 9.4]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Speed grade: 300 kS/s at six lanes. At 11.9 ns (84.03 MHz) a set comes every 280 cycles, so the
# sustained run's spacing and every set's own pass stay within 280 cycles, and a run of at least
# three symbols drops no set. The symbol end keeps its 28 cycles.
[[goal]]
figure = "bench_set_spacing"
max = 280

[[goal]]
figure = "bench_pass_cycles"
max = 280

[[goal]]
figure = "bench_sustained_sets"
min = 378

[[goal]]
figure = "bench_dropped_sets"
max = 0

[[goal]]
figure = "bench_decision_cycles"
max = 28

[[goal]]
figure = "sample_rate_ksps"
value = "1000000.0 / (11.9 * bench_set_spacing)"
min = 300

# The outline of sdd6, so that the speed grade is placed in the same site: a 2:1 die of about
# 3,052 x 1,526 um at 46% utilization, with a window of about 0.25% utilization on either side.
[[goal]]
figure = "die_area_um2"
min = 4632000
max = 4682000
