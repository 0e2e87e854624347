include = "signoff/sdd6_84.limits.toml"

# The speed grade of the six-lane derivative: sdd6's patched RTL and floorplan closed with the core
# clock at 11.9 ns (84 MHz). Its design file is written by make (sdd6_84.mk) from sdd6's, with the
# core clock's period, which the bench takes as +period_ns, and the grade's functional
# constraints, which set that period and read the shared ones.
design = "build/sdd6_84/design.json"

[files]
synth = "build/sdd6_84/1_synth.v"
def = "build/sdd6_84/6_final.def"
gds = "build/sdd6_84/6_final.gds"

# The layout uses a run-time copy of the SRAM's LEF with a gate area on each input pin, so that
# antenna repair and the antenna check see the nets into the SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/sdd6_84/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/sdd6_84_func.sdc"]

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

# The SRAM's typical view limits these pins to 0.04 ns, which no cell of the kit reaches. The
# sign-off holds them to the SDC's 0.5 ns; the flow's run-time view and the run report hold
# every SRAM input to 0.15 ns.
[[timing.macro_pin]]
name = ["*u_sram.u_macro/addr0[*]", "*u_sram.u_macro/addr1[*]", "*u_sram.u_macro/wmask0[*]"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no kit cell; held to the SDC's 0.5 ns here, and to 0.15 ns by the flow and the project's run report"

# An AHB-Lite slave without bursts need not tell SEQ from NONSEQ, so htrans[0] drives nothing.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] only separates SEQ from NONSEQ, which a slave without burst support treats alike"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acc_ack_error", "u_ahb.acc_ack_okay", "u_ahb.acc_req", "u_ahb.cfg_ack", "u_ahb.cfg_req", "u_ahb.cfg_shadow_enable", "u_ahb.event_toggle", "u_ahb.event_seen", "u_ahb.event_link", "u_ahb.event_link_ack"]
reason = "requests, acknowledges, event toggles, their seen copies, the event link and its acknowledge, and the shadow ENABLE between the host interface's two clock domains, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
reason = "the synchronized core reset, which the host side reads as CORE_READY through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_hold_enable", "u_ahb.cfg_hold_threshold", "u_ahb.cfg_hold_wshift"]
reason = "the configuration hold copy is stable while its request is raised, and the core loads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.acc_hold_write", "u_ahb.acc_hold_addr", "u_ahb.acc_hold_mask", "u_ahb.acc_hold_wdata"]
reason = "a host access is held stable before its request rises, and the core captures it through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_hold_data"]
reason = "read data is held before the acknowledge rises, and the host side captures it through a clock gate that the synchronized acknowledge opens"
