# Change 2: sticky SLIP_SEEN at bit 31 of PERF_DECISION
#
# A spare flop on an ungated clk leaf holds the flag. It has no reset pin, so the core reset
# clears it through its data input while the clock runs:
#
#   slip_seen.D     = core_rst_n & ((decide_done & |dec_slip) | (slip_seen & ~clear_perf_decision))
#   clear_perf_decision = ~(clear_a | ~(clear_b0 & clear_b1 & clear_b2 & clear_b3))
#   acc_rdata[31].D = register_value[31] | (read_perf_decision & slip_seen)
#
# dec_slip is 0 for an absent pen, so any of its bits stands for a present pen that slipped.
# The read data bit is cut where it enters its flop. A spare NOR2 drives only a gate of its own
# group, since it cannot drive the wire to the next group within the slew limit. A mux2 whose S
# and A1 share a net is an OR, and one with S and A1 on its tie net is a buffer.

# TAPS
# Layout buffers and renames the synchronized core reset, so it is tapped at the reset pin of the
# read data flop. decide_done is tapped behind its buffers at the report unit's record clock
# gate, whose enable it is, because that wire passes between the slip registers and the flag.
# clear_perf_decision is a NOR2 of clear_a and a NAND4 of clear_b0 to clear_b3, and neither of
# those two cells can take another load, so the flag reads the inputs of the NAND4 instead,
# found from clear_perf_decision through the NOR2's input B.
tap core_rst_n pin u_seq.acc_rdata[31]/RESET_B reach=150
tap slip0 net u_decide.dec_slip[0]
tap slip1 net u_decide.dec_slip[1]
tap slip2 net u_decide.dec_slip[2]
tap slip3 net u_decide.dec_slip[3]
tap slip4 net u_decide.dec_slip[4]
tap slip5 net u_decide.dec_slip[5]
tap slip6 net u_decide.dec_slip[6]
tap slip7 net u_decide.dec_slip[7]
tap decide_done pin u_report.u_record_gate.u_gate/GATE reach=200
tap clear_a input u_seq.clear_perf_decision/A reach=150
tap clear_b0 input u_seq.clear_perf_decision/B/A reach=150
tap clear_b1 input u_seq.clear_perf_decision/B/B reach=150
tap clear_b2 input u_seq.clear_perf_decision/B/C reach=150
tap clear_b3 input u_seq.clear_perf_decision/B/D
tap read_perf_decision net u_seq.read_perf_decision
tap register_value31 pin u_seq.acc_rdata[31]/D

# ANY SLIP
gate slip01_n nor2 A=slip0 B=slip1
gate slip23 mux2 A0=slip3 A1=slip2 S=slip2
gate slip23_n inv A=slip23
gate slip0123 nand2 A=slip01_n B=slip23_n
gate slip45_n nor2 A=slip4 B=slip5
gate slip67 mux2 A0=slip7 A1=slip6 S=slip6
gate slip67_n inv A=slip67
gate slip4567 nand2 A=slip45_n B=slip67_n
gate no_slip nor2 A=slip0123 B=slip4567
gate slip_set mux2 A0=decide_done A1=low S=no_slip

# FLAG
gate slip_set_mid mux2 A0=slip_set A1=low S=low
gate slip_set_far mux2 A0=slip_set_mid A1=low S=low
gate clear_b01_n nand2 A=clear_b0 B=clear_b1
gate clear_b23_n nand2 A=clear_b2 B=clear_b3
gate clear_b_n mux2 A0=clear_b23_n A1=clear_b01_n S=clear_b01_n
gate no_clear mux2 A0=clear_b_n A1=clear_a S=clear_a
gate slip_kept mux2 A0=low A1=slip_seen S=no_clear
gate slip_next_n nor2 A=slip_set_far B=slip_kept
gate slip_next mux2 A0=core_rst_n A1=low S=slip_next_n
gate slip_seen flop D=slip_next clock=clk

# READ DATA
gate slip_read_n nand2 A=read_perf_decision B=slip_seen
gate register_value31_n inv A=register_value31
gate read_data31 nand2 A=register_value31_n B=slip_read_n

# SINKS
drive u_seq.acc_rdata[31]/D read_data31
