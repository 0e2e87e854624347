# Change 2: sticky SLIP_SEEN at bit 31 of PERF_DECISION
#
# A spare flop on an ungated clk leaf holds the flag. It has no reset pin, so the core reset
# clears it through its data input while the clock runs:
#
#   slip_seen.D     = core_rst_n & ((decide_done & |dec_slip) | (slip_seen & ~clear_perf_decision))
#   acc_rdata[31].D = register_value[31] | (read_perf_decision & slip_seen)
#
# dec_slip is 0 for an absent pen, so any of its bits stands for a present pen that slipped.
# The read data bit is cut where it enters its flop.

# TAPS
# Layout buffers and renames the synchronized core reset, so it is tapped at the reset pin of the
# read data flop.
tap core_rst_n pin u_seq.acc_rdata[31]/RESET_B
tap slip0 net u_decide.dec_slip[0]
tap slip1 net u_decide.dec_slip[1]
tap slip2 net u_decide.dec_slip[2]
tap slip3 net u_decide.dec_slip[3]
tap slip4 net u_decide.dec_slip[4]
tap slip5 net u_decide.dec_slip[5]
tap slip6 net u_decide.dec_slip[6]
tap slip7 net u_decide.dec_slip[7]
tap decide_done net u_decide.done
tap clear_perf_decision net u_seq.clear_perf_decision
tap read_perf_decision net u_seq.read_perf_decision
tap register_value31 pin u_seq.acc_rdata[31]/D

# NO SLIP
gate slip01_n nor2 A=slip0 B=slip1
gate slip23_n nor2 A=slip2 B=slip3
gate slip45_n nor2 A=slip4 B=slip5
gate slip67_n nor2 A=slip6 B=slip7
gate slip0123 nand2 A=slip01_n B=slip23_n
gate slip4567 nand2 A=slip45_n B=slip67_n
gate no_slip nor2 A=slip0123 B=slip4567

# FLAG
gate decide_done_n inv A=decide_done
gate slip_set nor2 A=decide_done_n B=no_slip
gate slip_kept mux2 A0=slip_seen A1=low S=clear_perf_decision
gate slip_next_n nor2 A=slip_set B=slip_kept
gate core_reset inv A=core_rst_n
gate slip_next nor2 A=slip_next_n B=core_reset
gate slip_seen flop D=slip_next clock=clk

# READ DATA
gate slip_read_n nand2 A=read_perf_decision B=slip_seen
gate register_value31_n inv A=register_value31
gate read_data31 nand2 A=register_value31_n B=slip_read_n

# SINKS
drive u_seq.acc_rdata[31]/D read_data31
