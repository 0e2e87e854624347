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
# read data flop. decide_done is tapped at its copy nearest the slip registers, on the way from
# the decision unit to the report unit, and read_perf_decision at its copy nearest the read data
# flop. The OR of the slips reads the inverted copies that synthesis made of slips 0, 1, 6 and 7.
# clear_perf_decision is a NOR2 of clear_a and a NAND4 of clear_b0 to clear_b3, and neither of
# those two cells can take another load, so the flag reads the inputs of the NAND4 instead,
# found from clear_perf_decision through the NOR2's input B.
tap core_rst_n pin u_seq.acc_rdata[31]/RESET_B reach=150
tap slip0_n copy u_decide.dec_slip[0] inverted
tap slip1_n copy u_decide.dec_slip[1] inverted
tap slip2 net u_decide.dec_slip[2]
tap slip3 net u_decide.dec_slip[3]
tap slip4 net u_decide.dec_slip[4]
tap slip5 net u_decide.dec_slip[5]
tap slip6_n copy u_decide.dec_slip[6] inverted
tap slip7_n copy u_decide.dec_slip[7] inverted
tap decide_done copy u_decide.done near slip2 nearest
tap clear_a input u_seq.clear_perf_decision/A reach=150
tap clear_b0 input u_seq.clear_perf_decision/B/A reach=150
tap clear_b1 input u_seq.clear_perf_decision/B/B
tap clear_b2 input u_seq.clear_perf_decision/B/C reach=150
tap clear_b3 input u_seq.clear_perf_decision/B/D
tap read_perf_decision copy u_seq.read_perf_decision near register_value31
tap register_value31 pin u_seq.acc_rdata[31]/D

# ANY SLIP
# Each half fits one spare group, so that its NOR2 can drive the mux2 beside it.
gate slip01 nand2 A=slip0_n B=slip1_n
gate slip01_n inv A=slip01
gate slip23_n nor2 A=slip2 B=slip3
gate quiet0123 mux2 A0=low A1=slip01_n S=slip23_n
gate slip67 nand2 A=slip6_n B=slip7_n
gate slip67_n inv A=slip67
gate slip45_n nor2 A=slip4 B=slip5
gate quiet4567 mux2 A0=low A1=slip67_n S=slip45_n
gate any_slip nand2 A=quiet0123 B=quiet4567
gate slip_set mux2 A0=low A1=decide_done S=any_slip

# FLAG
gate clear_b01_n nand2 A=clear_b0 B=clear_b1
gate clear_b23_n nand2 A=clear_b2 B=clear_b3
gate clear_b_n mux2 A0=clear_b23_n A1=clear_b01_n S=clear_b01_n
gate no_clear mux2 A0=clear_b_n A1=clear_a S=clear_a
gate slip_kept mux2 A0=low A1=slip_seen S=no_clear
gate set_or_kept mux2 A0=slip_kept A1=slip_set S=slip_set
gate slip_next mux2 A0=low A1=core_rst_n S=set_or_kept
gate slip_seen flop D=slip_next clock=clk

# READ DATA
gate slip_read_n nand2 A=read_perf_decision B=slip_seen
gate register_value31_n inv A=register_value31
gate read_data31 nand2 A=register_value31_n B=slip_read_n

# SINKS
drive u_seq.acc_rdata[31]/D read_data31
