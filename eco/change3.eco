# Change 3: ID reads version 2 in stepping B
#
# ID bits 15:8 read the version. Stepping A reads 1 and stepping B reads 2, so bit 8 of the read
# data falls and bit 9 rises while the host interface's data phase selects ID:
#
#   is_id     = ~data_select[2] & ~data_select[1] & data_select[0]     (ID's select code is 1)
#   is_id_n   = ~is_id
#   hrdata[8] = hrdata[8] of stepping A & ~is_id
#   hrdata[9] = hrdata[9] of stepping A | is_id
#
# The read multiplexer sits beside the data phase registers, and layout carries each bit from
# there to its port, about 500 um away, through a chain of buffers and inverters. Each bit is cut
# at the head of its chain, so that the new gates sit beside the registers and the chain drives
# the port as before. A mux2 with A0 low is an AND, and one whose S and A1 share a net is an OR.

# TAPS
tap select0 net u_ahb.data_select[0]
tap select1 net u_ahb.data_select[1]
tap select2 net u_ahb.data_select[2]
tap read_data8_a head hrdata[8]
tap read_data9_a head hrdata[9]

# ID SELECT
# The NAND2 and the mux2 of bit 8 sit in one spare group with the NOR2, and the inverter carries
# the select to the mux2 of bit 9, which is the mux2 of a neighbouring group.
gate select_low nor2 A=select1 B=select2
gate is_id_n nand2 A=select_low B=select0
gate is_id inv A=is_id_n

# READ DATA
gate read_data8 mux2 A0=low A1=read_data8_a S=is_id_n
gate read_data9 mux2 A0=read_data9_a A1=is_id S=is_id

# SINKS
drive head hrdata[8] read_data8
drive head hrdata[9] read_data9
