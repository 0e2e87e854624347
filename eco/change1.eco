# Change 1: a decided pen that is not present cancels nothing
#
# The working registers of pen b are clocked through their own clock gate, whose enable is
# begin_decision | (cancel_stage & ~decided[b]). Layout builds each of the four enables as
#
#   ~((decided[b] | cancel_stage_n) & ~begin_decision)
#
# next to the decision registers, with cancel_stage_n (the inverted stage[4]) on a buffered
# net that the four enable gates share with one other gate. The patch moves the four enable
# gates' pins off that net onto
#
#   ~(cancel_stage & present),   present = |(dec_present & current_pen)
#
# which gives begin_decision | (cancel_stage & ~decided[b] & present), and leaves the clock
# gates and their long enable wires as they are. A mux2 with S on a pen and A0 on its tie net
# is the AND of that pen and its present bit, and a mux2 whose S and A1 share a net is an OR.

# TAPS
# The current pen registers sit 200 um from the present bits. Layout buffers them and renames
# what it adds, so each pen is tapped as the copy of its register's net with the strongest
# driver, and the copy nearest its present bit where two are equally strong. Pen 0 goes that far
# on its copy's driver (a clkbuf_2 on the 1.0 base), and the other three each get a spare
# inverter on the way. The reach of a tap is the wire that its driver was seen to drive within
# the slew limit.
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
