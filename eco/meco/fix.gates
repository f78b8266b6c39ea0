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
#   net:NAME  a net of the second revision by its name
#   NAME      the output of another gate of this list
#   tie       the low tie net of the spare module that the gate lands in
#   > D:REG   the gate drives REG's D pin, whose old net stays on the inputs
#             that name D:REG
#   > net     the gate drives a new net that only this list reads
#
# Written plainly (three NOR2, two NAND2 and an OR2 a field) the four fields
# would take twelve NOR2 spares, the twelfth nearest over 300 um away. Each
# field is therefore rewritten from six gates of six types, so that a field
# fits one spare module:
#
#   low   = ~(D1 | D2) & ~(D3 | D4)       OR2, NOR2, and a MUX2 with A1 tied
#                                         low as an AND with inverted select
#   set_n = ~(low & D5)                   NAND2
#   bit0  = ~((set_n | load_n) & ~D0)     INV and O21AI
#
# The load term is taken from net27461, an inv_2 copy of llr_valid's data
# (load_n), rather than from llr_valid's data itself: that net is wired on
# met3 and met4, and every net that the patch touches is rerouted, so a tap
# on it would change those masks. net27461 and every register data net lie
# on met1 and met2 alone. One spare buffer repeats it to the four fields,
# since an inv_2 cannot drive four taps across 250 um within the limit.
#
# The data nets are driven by cells from o21ai_0 to a22o_1, which the
# constraints' 0.5 ns slew limit allows only a short tap, so the map
# weighs each tap by its driver's strength.

# LOAD TERM
load_n    buf    A=net:net27461  > net

# FIELD 0, BITS 5:0
f0_high12 or2    A=D:u_demapper.llr_data[1] B=D:u_demapper.llr_data[2]  > net
f0_low34  nor2   A=D:u_demapper.llr_data[3] B=D:u_demapper.llr_data[4]  > net
f0_low    mux2   A0=f0_low34 A1=tie S=f0_high12  > net
f0_set_n  nand2  A=f0_low B=D:u_demapper.llr_data[5]  > net
f0_bit0n  inv    A=D:u_demapper.llr_data[0]  > net
f0_bit0   oai21  A1=f0_set_n A2=load_n B1=f0_bit0n  > D:u_demapper.llr_data[0]

# FIELD 1, BITS 11:6
f1_high12 or2    A=D:u_demapper.llr_data[7] B=D:u_demapper.llr_data[8]  > net
f1_low34  nor2   A=D:u_demapper.llr_data[9] B=D:u_demapper.llr_data[10]  > net
f1_low    mux2   A0=f1_low34 A1=tie S=f1_high12  > net
f1_set_n  nand2  A=f1_low B=D:u_demapper.llr_data[11]  > net
f1_bit0n  inv    A=D:u_demapper.llr_data[6]  > net
f1_bit0   oai21  A1=f1_set_n A2=load_n B1=f1_bit0n  > D:u_demapper.llr_data[6]

# FIELD 2, BITS 17:12
f2_high12 or2    A=D:u_demapper.llr_data[13] B=D:u_demapper.llr_data[14]  > net
f2_low34  nor2   A=D:u_demapper.llr_data[15] B=D:u_demapper.llr_data[16]  > net
f2_low    mux2   A0=f2_low34 A1=tie S=f2_high12  > net
f2_set_n  nand2  A=f2_low B=D:u_demapper.llr_data[17]  > net
f2_bit0n  inv    A=D:u_demapper.llr_data[12]  > net
f2_bit0   oai21  A1=f2_set_n A2=load_n B1=f2_bit0n  > D:u_demapper.llr_data[12]

# FIELD 3, BITS 23:18
f3_high12 or2    A=D:u_demapper.llr_data[19] B=D:u_demapper.llr_data[20]  > net
f3_low34  nor2   A=D:u_demapper.llr_data[21] B=D:u_demapper.llr_data[22]  > net
f3_low    mux2   A0=f3_low34 A1=tie S=f3_high12  > net
f3_set_n  nand2  A=f3_low B=D:u_demapper.llr_data[23]  > net
f3_bit0n  inv    A=D:u_demapper.llr_data[18]  > net
f3_bit0   oai21  A1=f3_set_n A2=load_n B1=f3_bit0n  > D:u_demapper.llr_data[18]
