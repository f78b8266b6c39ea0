# LLR CLIP FIX, GATE LIST
# The third revision sends each LLR field's bit 0 as
#
#   Q0 | (Q5 & ~Q1 & ~Q2 & ~Q3 & ~Q4)
#
# where Qk is bit k of the field's register, and leaves bits 5:1 and the
# registers as they are. The gates read copies of the register outputs that
# the flow's buffers already carry toward the port buffers, and the last
# gate of each field takes over the input pin of bit 0's port buffer. Every
# other load of the bit-0 net, the next flop's scan input among them, stays
# on it.
#
# Syntax: NAME TYPE PIN=SOURCE ... > OUTPUT
#   net:NAME    a net of the second revision by its name
#   NAME        the output of another gate of this list
#   tie         the low tie net of the spare module that the gate lands in
#   > net       the gate drives a new net that only this list reads
#   > port:P    the gate drives the input pin of port P's buffer, which
#               leaves its old net
#
# Each field takes six gates of six types, so that it fits one spare
# module:
#
#   high   = Q1 | Q2                   OR2
#   low34  = ~(Q3 | Q4)                NOR2
#   low    = ~high & low34             MUX2 with A1 tied low
#   bit0_n = ~((low & Q5) | Q0)        A21OI
#   bit0   = ~bit0_n                   INV
#   out    = bit0                      BUF, for the run to the port buffer
#
# Each copy is the one that the reach table of run record 047 gives the
# lowest slew estimate from the module that the map chose. The bit-0 copy of
# fields 1 and 2 is the net of the port buffer itself, since the port
# buffer is its only load and the net would otherwise be left undriven
# into nothing.

# FIELD 0, BITS 5:0
f0_high   or2    A=net:net1154 B=net:net1162  > net
f0_low34  nor2   A=net:net25847 B=net:net25848  > net
f0_low    mux2   A0=f0_low34 A1=tie S=f0_high  > net
f0_bit0n  aoi21  A1=f0_low A2=net:net1165 B1=net:net25830  > net
f0_bit0   inv    A=f0_bit0n  > net
f0_out    buf    A=f0_bit0  > port:llr_data[0]

# FIELD 1, BITS 11:6
f1_high   or2    A=net:net25371 B=net:net1171  > net
f1_low34  nor2   A=net:net25853 B=net:net25831  > net
f1_low    mux2   A0=f1_low34 A1=tie S=f1_high  > net
f1_bit0n  aoi21  A1=f1_low A2=net:net25366 B1=net:net1167  > net
f1_bit0   inv    A=f1_bit0n  > net
f1_out    buf    A=f1_bit0  > port:llr_data[6]

# FIELD 2, BITS 17:12
f2_high   or2    A=net:net25368 B=net:net26019  > net
f2_low34  nor2   A=net:net26887 B=net:net1146  > net
f2_low    mux2   A0=f2_low34 A1=tie S=f2_high  > net
f2_bit0n  aoi21  A1=f2_low A2=net:net25369 B1=net:antnet38915  > net
f2_bit0   inv    A=f2_bit0n  > net
f2_out    buf    A=f2_bit0  > port:llr_data[12]

# FIELD 3, BITS 23:18
f3_high   or2    A=net:net25840 B=net:net26022  > net
f3_low34  nor2   A=net:net1157 B=net:net25370  > net
f3_low    mux2   A0=f3_low34 A1=tie S=f3_high  > net
f3_bit0n  aoi21  A1=f3_low A2=net:net21511 B1=net:net26020  > net
f3_bit0   inv    A=f3_bit0n  > net
f3_out    buf    A=f3_bit0  > port:llr_data[18]
