# Change 1: a decided pen that is not present cancels nothing
#
# The working registers of pen b are clocked through their own clock gate, whose enable is
# begin_decision | (cancel_stage & ~decided[b]). Layout builds each of the four enables as
#
#   ~((decided[b] | cancel_stage_n) & ~begin_decision)
#
# next to the decision registers, with cancel_stage_n (the inverted stage[4]) on a buffered
# net that the four enable gates share. The patch moves the four enable gates' pins off that net
# onto
#
#   ~(cancel_stage & present),   present = |(dec_present & current_pen)
#
# which gives begin_decision | (cancel_stage & ~decided[b] & present), and leaves the clock
# gates and their long enable wires as they are. A mux2 with A1 on its tie net and S on an
# inverted pen is the AND of that pen and its present bit, one whose S and A1 share a net is an
# OR, and one with S and A1 on its tie net is a buffer.

# TAPS
# The current pen registers sit 120 to 400 um from the present bits. Layout buffers both and
# renames what it adds, so each is tapped as the copy of its register's net with the strongest
# driver: the pens' buffered copies, reach 120 um where that is a buf_2 or clkbuf_2, and the
# hold buffers behind three present bits. Each pen gets an inverting spare beside its copy
# (for pen 1 a NAND2 with both inputs on it), and the present bits 0, 1 and 3 a mux2 as a
# buffer, so that no register's own wire grows far. cancel_stage_n is tapped where it enters
# the enable gates, on the net that they leave. The reach of a tap is the wire that its driver
# was seen to drive within the slew limit.
tap cancel_stage_n behind u_decide.g_pen[0].u_work_gate.u_gate/GATE from u_decide.stage[4]
tap present0 copy u_decide.dec_present[0]
tap present1 copy u_decide.dec_present[1]
tap present2 copy u_decide.dec_present[2]
tap present3 copy u_decide.dec_present[3]
tap pen0 copy u_decide.current_pen[0] near cancel_stage_n reach=120
tap pen1 copy u_decide.current_pen[1] near cancel_stage_n reach=120
tap pen2 copy u_decide.current_pen[2] near cancel_stage_n
tap pen3 copy u_decide.current_pen[3] near cancel_stage_n

# PRESENT PEN
gate pen0_n inv A=pen0
gate present0_copy mux2 A0=present0 A1=low S=low
gate kept0 mux2 A0=present0_copy A1=low S=pen0_n
gate pen1_n nand2 A=pen1 B=pen1
gate present1_copy mux2 A0=present1 A1=low S=low
gate kept1 mux2 A0=present1_copy A1=low S=pen1_n
gate pen2_n inv A=pen2
gate kept2 mux2 A0=present2 A1=low S=pen2_n
gate pen3_n inv A=pen3
gate present3_copy mux2 A0=present3 A1=low S=low
gate kept3 mux2 A0=present3_copy A1=low S=pen3_n
gate kept01_n nor2 A=kept0 B=kept1
gate kept23 mux2 A0=kept3 A1=kept2 S=kept2
gate kept23_n inv A=kept23
gate present nand2 A=kept01_n B=kept23_n

# ENABLES
gate cancel_stage inv A=cancel_stage_n
gate cancel_allowed_n nand2 A=cancel_stage B=present

# SINKS
# The enable gate of each pen is the first logic cell behind its working clock gate's enable,
# and the pin to move is its input that comes from stage[4].
drive behind u_decide.g_pen[0].u_work_gate.u_gate/GATE from u_decide.stage[4] cancel_allowed_n
drive behind u_decide.g_pen[1].u_work_gate.u_gate/GATE from u_decide.stage[4] cancel_allowed_n
drive behind u_decide.g_pen[2].u_work_gate.u_gate/GATE from u_decide.stage[4] cancel_allowed_n
drive behind u_decide.g_pen[3].u_work_gate.u_gate/GATE from u_decide.stage[4] cancel_allowed_n
