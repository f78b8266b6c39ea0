Run 047: reach table and layout of the clip after the LLR registers
===================================================================

Release 1.3 restates the third revision so that the clip sits after the
LLR registers (ECO notes, section Metal-only changes). Before any layout,
``make meco-reach`` wrote the reach table of every copy of the 24 register
outputs on the second revision's final DEF and SPEF, and the spare map took
the table's estimate as a hard bound. One layout was made (commit
``89a6297``), and it passed
the sign-off command's timing and electrical groups at the first attempt
(``--only timing,electrical,frozen`` and the layout groups, each with its
own ``--out``).

Reach model
-----------

The model was fitted on the 25 nets that run 042 tapped
(``make meco-reach-calibration`` on that layout, kept in
``eco/meco/reach_calibration.csv``):

::

  calibrated on 25 nets: 0.206 fF/um, scale 0.994, estimates -0.078 to +0.115 ns of the measured slews

A tap passes at 0.422 ns (0.5 ns less the largest under-estimate). The
estimate is a slow-corner figure; the faster corners have lower slews.

Reach table
-----------

Each copy of a register output with its driver, present load and slew at
ss_100C_1v60, then reach (um) and estimated slew (ns) from the four modules
that the map used, with ``*`` over the bound and ``-`` beyond 250 um. The
last columns give the gate that taps the copy, the map's estimate and the
slew measured on the layout (``make meco-reports``). A copy marked ``-``
in the first column carries the complement. Bit 0 copies that feed the
port buffer lose it to the clip, so their measured slew falls.
``build/meco/reach/table.csv`` holds all 84 modules.

::

  Bit  Copy         Driver     Load fF  Slew        m67       m73       m79       m80  Tapped from   Est. Meas.
    0  +net1134     sdfrtp_1       6.0  0.11    60/0.31   36/0.22         - 216/0.76*                          
    0  +net25830    buf_6         73.7  0.24    50/0.29   40/0.27   36/0.27   12/0.26  m73 f0_bit0n  0.28  0.10
    1  +net1154     sdfrtp_1       4.6  0.10    49/0.26   25/0.17         - 226/0.77*  m73 f0_high   0.22  0.23
    1  +net26021    buf_2         36.5  0.29    43/0.39   24/0.34 177/0.62* 127/0.54*                          
    1  -net1153     inv_4         49.0  0.22   150/0.35  137/0.33   45/0.26    4/0.23                          
    1  +net25841    inv_1          5.1  0.09          -         - 145/0.44*  118/0.38                          
    2  +net1162     sdfrtp_1       5.3  0.11    58/0.30   26/0.18         - 220/0.77*  m73 f0_high   0.23  0.21
    2  +net25846    buf_6         87.8  0.28    45/0.32   28/0.31   41/0.31    8/0.29                          
    3  +net1163     sdfrtp_1       5.1  0.10    56/0.29   17/0.25         - 234/0.71*                          
    3  +net25847    buf_6         73.3  0.24    43/0.28   15/0.26   51/0.28    0/0.26  m73 f0_low34  0.28  0.30
    4  +net1164     sdfrtp_1       6.9  0.12    30/0.25   36/0.32         - 239/0.84*                          
    4  +net25848    buf_6         71.8  0.24    34/0.27   30/0.28   46/0.27    3/0.24  m73 f0_low34  0.28  0.29
    5  +net1166     sdfrtp_1      11.1  0.17   86/0.45*   79/0.40 203/0.80* 169/0.71*                          
    5  +net1165     clkbuf_4      52.6  0.26   109/0.38  111/0.37   35/0.30   14/0.28  m73 f0_bit0n  0.38  0.35
    6  +_40695_     sdfrtp_1       3.1  0.08    74/0.31   57/0.23         - 201/0.68*                          
    6  -net25850    inv_1         17.5  0.23   58/0.42*   56/0.39 244/0.93* 205/0.83*                          
    6  +net1167     inv_4         63.4  0.28    60/0.34   71/0.34   33/0.31   16/0.30  m67 f1_bit0n  0.36  0.12
    6  +net26571    inv_1          2.2  0.06    62/0.24   59/0.20         - 216/0.66*                          
    7  +net1170     sdfrtp_1       5.5  0.11    58/0.30   74/0.31 238/0.82* 219/0.76*                          
    7  +net25371    buf_6         68.8  0.23    46/0.27   66/0.27   18/0.24   31/0.25  m67 f1_high   0.26  0.26
    8  +net1171     sdfrtp_1       3.2  0.08    86/0.34   78/0.29 235/0.78* 190/0.65*  m67 f1_high   0.31  0.31
    8  -_40705_     inv_1         18.0  0.23   72/0.46*  70/0.43* 223/0.89* 193/0.81*                          
    8  +net25852    inv_4         60.3  0.26    84/0.35   91/0.34   32/0.30   17/0.28                          
    9  +net1172     sdfrtp_1       5.2  0.10    56/0.29   65/0.28 248/0.84* 221/0.76*                          
    9  +net25853    buf_6         67.6  0.22    50/0.27   68/0.27   17/0.24   32/0.25  m67 f1_low34  0.27  0.27
   10  +net1135     sdfrtp_1       5.2  0.10    69/0.32   52/0.25         - 208/0.73*                          
   10  +net25831    buf_6         65.0  0.22    47/0.26   54/0.25   30/0.24   19/0.23  m67 f1_low34  0.26  0.30
   11  +net1137     sdfrtp_1      13.2  0.20    42/0.36   45/0.34 237/0.92* 209/0.84*                          
   11  +net25366    buf_2         29.0  0.23    56/0.35   78/0.37 107/0.46*  95/0.44*  m67 f1_bit0n  0.40  0.40
   11  -net1136     inv_2         40.6  0.30  184/0.59* 209/0.61*   24/0.34   25/0.35                          
   11  +net25832    inv_1          2.6  0.07          -         -  137/0.39 150/0.42*                          
   12  +net1139     sdfrtp_1      11.7  0.18    67/0.41   74/0.39 218/0.85* 197/0.79*                          
   12  +net25367    buf_4         68.3  0.31    68/0.38   94/0.39   25/0.33   24/0.33                          
   12  +antnet38915 buf_6          3.6  0.04          -         -  132/0.12  144/0.13  m80 f2_bit0n  0.14  0.12
   13  +net1141     sdfrtp_1       5.7  0.11    53/0.29   81/0.33 230/0.80* 219/0.76*                          
   13  +net25368    buf_6         72.1  0.24    44/0.28   80/0.29   15/0.25   35/0.26  m80 f2_high   0.27  0.28
   14  +net1143     sdfrtp_1      10.3  0.16    64/0.38   77/0.38 218/0.83* 188/0.75*                          
   14  +net26019    clkbuf_4      52.1  0.26    87/0.36   98/0.35   30/0.29   19/0.28  m80 f2_high   0.30  0.33
   15  +net1145     sdfrtp_1       7.1  0.13    41/0.25   84/0.36 220/0.79* 234/0.82*                          
   15  +net26887    buf_4         68.5  0.31    49/0.37   89/0.39   15/0.33   34/0.34  m80 f2_low34  0.37  0.38
   16  +net1147     sdfrtp_1       9.5  0.15    62/0.36   84/0.39 208/0.79* 190/0.74*                          
   16  +net1146     clkbuf_4      68.4  0.33   87/0.43* 102/0.43*   28/0.36   22/0.36  m80 f2_low34  0.39  0.34
   16  +net25837    buf_1          2.3  0.07          -         - 136/0.59* 143/0.63*                          
   17  +net1149     sdfrtp_1       8.4  0.14    49/0.29   90/0.39 210/0.79* 226/0.82*                          
   17  +net25369    buf_4         54.7  0.25    50/0.30   99/0.34    8/0.26   41/0.29  m80 f2_bit0n  0.31  0.34
   18  +net1151     sdfrtp_1       5.2  0.10    35/0.20   91/0.35 220/0.77*         -                          
   18  +net26020    buf_6         63.9  0.21    35/0.24   91/0.27    1/0.24   52/0.25  m79 f3_bit0n  0.24  0.16
   19  +net1152     sdfrtp_1       5.0  0.10    35/0.20   88/0.34 226/0.78*         -                          
   19  +net25840    buf_6         65.8  0.22    33/0.24   86/0.28    1/0.23   47/0.25  m79 f3_high   0.23  0.24
   20  +net1156     sdfrtp_1       5.3  0.10    43/0.22   93/0.35 217/0.76* 244/0.82*                          
   20  +net26022    buf_6         71.5  0.23    41/0.26   93/0.29    1/0.24   48/0.27  m79 f3_high   0.24  0.22
   21  +net1158     sdfrtp_1      17.6  0.25   60/0.43* 108/0.55* 125/0.68* 153/0.75*                          
   21  +net1157     clkbuf_4      39.9  0.20   137/0.33  191/0.38    4/0.21   45/0.25  m79 f3_low34  0.23  0.25
   22  +net1160     sdfrtp_1       2.9  0.08    74/0.30  114/0.37 198/0.68* 207/0.69*                          
   22  +net25370    buf_4         58.5  0.27    63/0.34  103/0.36   11/0.28   38/0.31  m79 f3_low34  0.30  0.28
   23  +net1161     sdfrtp_1      13.2  0.20    63/0.41 100/0.47* 151/0.69* 166/0.72*                          
   23  +net21511    clkbuf_4      69.2  0.33  118/0.45* 159/0.48*   14/0.35   35/0.37  m79 f3_bit0n  0.39  0.33
   23  +net25845    clkbuf_1       2.9  0.08          -         - 119/0.54* 169/0.73*                          

Every bit has a passing copy from modules 67, 79 and 80, and from 73 all
but bit 23. Bit 12's port buffer is the only load of its input net
(``antnet38915``), so the clip must read bit 12 there, and that net is
within reach of modules 79 and 80 alone. Bit 23 passes from 79 and 80 with
a margin, and from 67 only at 0.41 ns. The map therefore put field 2 in
module 80 and field 3 in module 79, and fields 0 and 1 in 73 and 67.

Spare map
---------

::

  summed distance 2670.0 um
  gates 24, modules 4 (spare_m67 spare_m73 spare_m79 spare_m80), largest distance 409.3 um, worst slew estimate 0.402 ns (bound 0.422)
  f0_high    or2    spare_m73_or2      ( 1612.76  1098.88)  A:47/0.22  B:48/0.23
  f0_low34   nor2   spare_m73_nor2     ( 1613.68  1096.16)  A:37/0.28  B:53/0.28
  f0_low     mux2   spare_m73_mux2     ( 1590.22  1098.88)  A0:24/0.21  S:20/0.14
  f0_bit0n   aoi21  spare_m73_aoi21    ( 1594.36  1098.88)  A2:113/0.38  B1:45/0.28  A1:5/0.11
  f0_bit0    inv    spare_m73_inv      ( 1615.06  1098.88)  A:21/0.26
  f0_out     buf    spare_m73_buf      ( 1604.02  1098.88)  A:12/0.12  X:409/0.38
  f1_high    or2    spare_m67_or2      ( 1530.42  1077.12)  A:48/0.26  B:88/0.31
  f1_low34   nor2   spare_m67_nor2     ( 1528.12  1077.12)  A:55/0.27  B:51/0.26
  f1_low     mux2   spare_m67_mux2     ( 1502.82  1077.12)  A0:24/0.21  S:27/0.15
  f1_bit0n   aoi21  spare_m67_aoi21    ( 1507.42  1071.68)  A2:87/0.40  B1:88/0.36  A1:10/0.11
  f1_bit0    inv    spare_m67_inv      ( 1532.72  1077.12)  A:31/0.29
  f1_out     buf    spare_m67_buf      ( 1524.44  1079.84)  A:12/0.12  X:387/0.36
  f2_high    or2    spare_m80_or2      ( 1586.08  1327.36)  A:57/0.27  B:40/0.30
  f2_low34   nor2   spare_m80_nor2     ( 1583.78  1327.36)  A:54/0.37  B:42/0.39
  f2_low     mux2   spare_m80_mux2     ( 1562.62  1327.36)  A0:20/0.20  S:23/0.14
  f2_bit0n   aoi21  spare_m80_aoi21    ( 1566.76  1327.36)  A2:43/0.31  B1:149/0.14  A1:5/0.11
  f2_bit0    inv    spare_m80_inv      ( 1587.92  1324.64)  A:22/0.26
  f2_out     buf    spare_m80_buf      ( 1575.96  1327.36)  A:14/0.12  X:157/0.17
  f3_high    or2    spare_m79_or2      ( 1514.78  1338.24)  A:1/0.23  B:2/0.24
  f3_low34   nor2   spare_m79_nor2     ( 1509.72  1338.24)  A:9/0.23  B:16/0.30
  f3_low     mux2   spare_m79_mux2     ( 1489.02  1330.08)  A0:26/0.22  S:33/0.15
  f3_bit0n   aoi21  spare_m79_aoi21    ( 1494.08  1338.24)  A2:35/0.39  B1:16/0.24  A1:13/0.12
  f3_bit0    inv    spare_m79_inv      ( 1513.40  1338.24)  A:20/0.26
  f3_out     buf    spare_m79_buf      ( 1500.52  1338.24)  A:12/0.12  X:121/0.14

Layout
------

=========================  =====================================================
Item                       Value
=========================  =====================================================
Gates                      24: 4 each of or2_2, nor2_2, mux2_2, a21oi_2, inv_2
                           and buf_4, one module a field
Changed nets               52: 24 tapped copies, 4 tie nets, 24 new nets
Other nets rewired         0 of 67,732, clock nets 0 of 861
Routing                    8,496 um: met1 631, met2 3,498, met3 900, met4 3,466;
                           0 router violations, 0 antenna violations, no repair
Masks changed              mcon, met1, via, met2, via2, met3, via3, met4
Scan chains                8, traced flop for flop as in the second revision
Worst slew at ss           0.401 ns (``net25366``, buf_2, estimate 0.40)
=========================  =====================================================

The masks from via2 to met4 change because the tapped copies ran to the
port buffers on met3 and met4 and are routed again whole. The first layout
of the D-side form in run 041 changed the same eight masks for the same
reason.
