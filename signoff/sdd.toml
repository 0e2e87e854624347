include = "signoff/sdd.limits.toml"
design = "design.json"

[files]
synth = "build/sdd/1_synth.v"
def = "build/sdd/6_final.def"
gds = "build/sdd/6_final.gds"

# The layout uses a run-time copy of the SRAM's LEF with a gate area on each input pin, so that
# antenna repair and the antenna check see the nets into the SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/sdd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/sdd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Scan ports carry nothing in func mode, but the scan flops time their scan data pins whatever
# scan_en holds, so they get the report stream's budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.4]

# In shift mode the tester drives and strobes every pin against the 50 ns scan clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The SRAM's typical view limits these pins to 0.04 ns, which no cell of the kit reaches; they
# are held to the constraints' 0.5 ns instead, which is the view's default for its other pins.
[[timing.macro_pin]]
name = ["*u_sram.u_macro/addr0[*]", "*u_sram.u_macro/addr1[*]", "*u_sram.u_macro/wmask0[*]"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no kit cell; held to the SDC's 0.5 ns"
