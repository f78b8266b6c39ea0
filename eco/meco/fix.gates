# LLR CLIP FIX, GATE LIST
# The third revision's RTL differs from the second's only where a 6-bit LLR
# field would load 100000. It then loads 100001, so for each field f the
# new data of bit 0 becomes
#
#   D0 | (load & D5 & ~D1 & ~D2 & ~D3 & ~D4)
#
# where Dk is the net on the D pin of register llr_data[6f+k] and load is
# the data of llr_valid (soft_valid & soft_combined). Synthesis merged the
# hold of each LLR register into its data logic, so Dk is the held value
# while load is low, and the term must be gated by load to leave the hold
# path exactly as it was.
#
# Syntax: NAME TYPE PIN=SOURCE ... > OUTPUT
#   D:REG     the net on register REG's D pin in the second revision
#   NAME      the output of another gate of this list
#   tie       the low tie net of the spare module that the gate lands in
#   > D:REG   the gate drives REG's D pin, whose old net stays on the inputs
#             that name D:REG
#   > net     the gate drives a new net that only this list reads
#
# The registers' data nets are driven by small cells (o21ai_0 to a22o_1),
# sized by the flow for a net of a few microns, and the constraints hold
# every net to a 0.5 ns slew. Each tap on such a net must therefore come
# from the nearest spare module, and the gates are written so that every
# field's taps fit one module's types:
#   - fields 0, 1 and 3 use OR2, NOR2, MUX2 (an AND with an inverted
#     select: A1 tied low), AND2, A21OI and INV;
#   - field 2 takes the types those leave, with a buffer on bit 4 and an
#     XNOR2 with one input tied low as the inverter of bit 0, because both
#     nets are driven by o2bb2ai_1 cells.
# Written plainly (NOR2, NOR2, NAND2, NAND2, NOR2, OR2), the four fields
# would take twelve NOR2 spares, the twelfth nearest over 300 um away.

# FIELD 0, BITS 5:0
f0_high12 or2    A=D:u_demapper.llr_data[1] B=D:u_demapper.llr_data[2]  > net
f0_low34  nor2   A=D:u_demapper.llr_data[3] B=D:u_demapper.llr_data[4]  > net
f0_low    mux2   A0=f0_low34 A1=tie S=f0_high12  > net
f0_load   and2   A=D:u_demapper.llr_valid B=D:u_demapper.llr_data[5]  > net
f0_bit0n  aoi21  A1=f0_low A2=f0_load B1=D:u_demapper.llr_data[0]  > net
f0_bit0   inv    A=f0_bit0n  > D:u_demapper.llr_data[0]

# FIELD 1, BITS 11:6
f1_high12 or2    A=D:u_demapper.llr_data[7] B=D:u_demapper.llr_data[8]  > net
f1_low34  nor2   A=D:u_demapper.llr_data[9] B=D:u_demapper.llr_data[10]  > net
f1_low    mux2   A0=f1_low34 A1=tie S=f1_high12  > net
f1_load   and2   A=D:u_demapper.llr_valid B=D:u_demapper.llr_data[11]  > net
f1_bit0n  aoi21  A1=f1_low A2=f1_load B1=D:u_demapper.llr_data[6]  > net
f1_bit0   inv    A=f1_bit0n  > D:u_demapper.llr_data[6]

# FIELD 2, BITS 17:12
# f2_rest is high when a bit of 16:15 is set or the load term is low, so
# the O21AI sets bit 0 only for 10000x with the load.
f2_bit4   buf    A=D:u_demapper.llr_data[16]  > net
f2_bit0n  xnor2  A=D:u_demapper.llr_data[12] B=tie  > net
f2_high12 or2    A=D:u_demapper.llr_data[13] B=D:u_demapper.llr_data[14]  > net
f2_low34  nor2   A=D:u_demapper.llr_data[15] B=f2_bit4  > net
f2_load   and2   A=D:u_demapper.llr_valid B=D:u_demapper.llr_data[17]  > net
f2_rest   nand2  A=f2_low34 B=f2_load  > net
f2_bit0   oai21  A1=f2_high12 A2=f2_rest B1=f2_bit0n  > D:u_demapper.llr_data[12]

# FIELD 3, BITS 23:18
f3_high12 or2    A=D:u_demapper.llr_data[19] B=D:u_demapper.llr_data[20]  > net
f3_low34  nor2   A=D:u_demapper.llr_data[21] B=D:u_demapper.llr_data[22]  > net
f3_low    mux2   A0=f3_low34 A1=tie S=f3_high12  > net
f3_load   and2   A=D:u_demapper.llr_valid B=D:u_demapper.llr_data[23]  > net
f3_bit0n  aoi21  A1=f3_low A2=f3_load B1=D:u_demapper.llr_data[18]  > net
f3_bit0   inv    A=f3_bit0n  > D:u_demapper.llr_data[18]
