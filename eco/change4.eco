# Change 4: a weight run collects the readout of its own pass only
#
# A spare flop on an ungated clk leaf holds the flag that the collect of the last slot sets. It
# holds while the sum schedule runs and gates the collect, so that a later overwrite pass whose
# slot 0 reaches the unit during the schedule is not taken. The flop has no reset pin, so the
# core reset clears it through its data input while the clock runs:
#
#   run_collected.D = core_rst_n & schedule_on & (run_collected | (collect & last_slot))
#   collect         = readout_valid & ~run_collected & readout_overwrite & run_pass
#
# Layout builds the collect as one AND3 beside the collect clock gate, whose output reaches the
# gate, the take flop and the schedule's restart through a buffer. The patch moves the AND3's
# readout_valid input onto readout_valid & ~run_collected. The compare of the readout slot with
# the last slot is the data input of the combining array's readout_stage_last flop, about 140 um
# from the AND3. Its AND4B is weak and the mux2 spares around it serve change 2, so a spare
# inverter, the nearest free one, repeats it. A mux2 with A0 low is an AND, one whose S and A1
# share a net is an OR, and one with A1 low passes A0 while S is low.

# TAPS
tap collect pin u_wpos.u_collect_gate.u_gate/GATE
tap last_slot pin u_combine.readout_stage_last/D
tap schedule_on net u_wpos.schedule_on
tap core_rst_n pin u_wpos.schedule_on/RESET_B reach=150
tap readout_valid behind u_wpos.u_collect_gate.u_gate/GATE from u_seq.readout_valid

# FLAG
gate last_slot_n inv A=last_slot
gate last_collect mux2 A0=collect A1=low S=last_slot_n
gate collected_or_last mux2 A0=run_collected A1=last_collect S=last_collect
gate collected_held mux2 A0=low A1=collected_or_last S=schedule_on
gate collected_next mux2 A0=low A1=core_rst_n S=collected_held
gate run_collected flop D=collected_next clock=clk

# COLLECT
gate collect_valid mux2 A0=readout_valid A1=low S=run_collected

# SINKS
drive behind u_wpos.u_collect_gate.u_gate/GATE from u_seq.readout_valid collect_valid
