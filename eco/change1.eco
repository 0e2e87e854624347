# Change 1: a decided pen that is not present cancels nothing
#
# The working registers of pen b are clocked through their own clock gate, whose enable is
# begin_decision | (cancel_stage & ~decided[b]). The patch gives that gate
#
#   work_enable[b] & (begin_decision | present),   present = |(dec_present & current_pen)
#
# which is begin_decision | (cancel_stage & ~decided[b] & present). A mux2 whose A0 stays on
# its tie net is the AND. Each enable is cut where it enters its clock gate.

# TAPS
# Layout renames the begin_decision net, so it is tapped at the enable of the timing registers'
# clock gate, which it alone drives.
tap begin_decision pin u_decide.u_timing_gate.u_gate/GATE
tap present0 net u_decide.dec_present[0]
tap present1 net u_decide.dec_present[1]
tap present2 net u_decide.dec_present[2]
tap present3 net u_decide.dec_present[3]
tap pen0 net u_decide.current_pen[0]
tap pen1 net u_decide.current_pen[1]
tap pen2 net u_decide.current_pen[2]
tap pen3 net u_decide.current_pen[3]
tap work_enable0 pin u_decide.g_pen[0].u_work_gate.u_gate/GATE
tap work_enable1 pin u_decide.g_pen[1].u_work_gate.u_gate/GATE
tap work_enable2 pin u_decide.g_pen[2].u_work_gate.u_gate/GATE
tap work_enable3 pin u_decide.g_pen[3].u_work_gate.u_gate/GATE

# PRESENT PEN
gate present0_n nand2 A=present0 B=pen0
gate present1_n nand2 A=present1 B=pen1
gate present2_n nand2 A=present2 B=pen2
gate present3_n nand2 A=present3 B=pen3
gate present01 nand2 A=present0_n B=present1_n
gate present23 nand2 A=present2_n B=present3_n
gate absent nor2 A=present01 B=present23

# ENABLES
gate begin_decision_n inv A=begin_decision
gate work_allowed nand2 A=begin_decision_n B=absent
gate gated_enable0 mux2 A0=low A1=work_enable0 S=work_allowed
gate gated_enable1 mux2 A0=low A1=work_enable1 S=work_allowed
gate gated_enable2 mux2 A0=low A1=work_enable2 S=work_allowed
gate gated_enable3 mux2 A0=low A1=work_enable3 S=work_allowed

# SINKS
drive u_decide.g_pen[0].u_work_gate.u_gate/GATE gated_enable0
drive u_decide.g_pen[1].u_work_gate.u_gate/GATE gated_enable1
drive u_decide.g_pen[2].u_work_gate.u_gate/GATE gated_enable2
drive u_decide.g_pen[3].u_work_gate.u_gate/GATE gated_enable3
