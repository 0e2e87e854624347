include = "signoff/sdd.limits.toml"
design = "design.json"

[files]
synth = "build/sdd/1_synth.v"
def = "build/sdd/6_final.def"
gds = "build/sdd/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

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
