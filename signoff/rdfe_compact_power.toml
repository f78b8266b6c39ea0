# Feed points at both ends of every met5 strap, written by the floorplan stage (make compact-power-sources)
[power]
sources.VPWR = [["met5", 1.00, 1252.88], ["met5", 2534.06, 1252.88], ["met5", 1.00, 1225.28], ["met5", 2534.06, 1225.28], ["met5", 1.00, 1197.68], ["met5", 2534.06, 1197.68], ["met5", 1.00, 1170.08], ["met5", 2534.06, 1170.08], ["met5", 1.00, 1142.48], ["met5", 2534.06, 1142.48], ["met5", 1.00, 1114.88], ["met5", 2534.06, 1114.88], ["met5", 1.00, 1087.28], ["met5", 2534.06, 1087.28], ["met5", 1.00, 1059.68], ["met5", 2534.06, 1059.68], ["met5", 1.00, 1032.08], ["met5", 2534.06, 1032.08], ["met5", 1.00, 1004.48], ["met5", 2534.06, 1004.48], ["met5", 1.00, 976.88], ["met5", 2534.06, 976.88], ["met5", 1.00, 949.28], ["met5", 2534.06, 949.28], ["met5", 1.00, 921.68], ["met5", 2534.06, 921.68], ["met5", 1.00, 894.08], ["met5", 2534.06, 894.08], ["met5", 1.00, 866.48], ["met5", 2534.06, 866.48], ["met5", 1.00, 838.88], ["met5", 2534.06, 838.88], ["met5", 1.00, 811.28], ["met5", 2534.06, 811.28], ["met5", 1.00, 783.68], ["met5", 2534.06, 783.68], ["met5", 1.00, 756.08], ["met5", 2534.06, 756.08], ["met5", 1.00, 728.48], ["met5", 2534.06, 728.48], ["met5", 1.00, 700.88], ["met5", 2534.06, 700.88], ["met5", 1.00, 673.28], ["met5", 2534.06, 673.28], ["met5", 1.00, 645.68], ["met5", 2534.06, 645.68], ["met5", 1.00, 618.08], ["met5", 2534.06, 618.08], ["met5", 1.00, 590.48], ["met5", 2534.06, 590.48], ["met5", 1.00, 562.88], ["met5", 2534.06, 562.88], ["met5", 1.00, 535.28], ["met5", 2534.06, 535.28], ["met5", 1.00, 507.68], ["met5", 2534.06, 507.68], ["met5", 1.00, 480.08], ["met5", 2534.06, 480.08], ["met5", 1.00, 452.48], ["met5", 2534.06, 452.48], ["met5", 1.00, 424.88], ["met5", 2534.06, 424.88], ["met5", 1.00, 397.28], ["met5", 2534.06, 397.28], ["met5", 1.00, 369.68], ["met5", 2534.06, 369.68], ["met5", 1.00, 342.08], ["met5", 2534.06, 342.08], ["met5", 1.00, 314.48], ["met5", 2534.06, 314.48], ["met5", 1.00, 286.88], ["met5", 2534.06, 286.88], ["met5", 1.00, 259.28], ["met5", 2534.06, 259.28], ["met5", 1.00, 231.68], ["met5", 2534.06, 231.68], ["met5", 1.00, 204.08], ["met5", 2534.06, 204.08], ["met5", 1.00, 176.48], ["met5", 2534.06, 176.48], ["met5", 1.00, 148.88], ["met5", 2534.06, 148.88], ["met5", 1.00, 121.28], ["met5", 2534.06, 121.28], ["met5", 1.00, 93.68], ["met5", 2534.06, 93.68], ["met5", 1.00, 66.08], ["met5", 2534.06, 66.08], ["met5", 1.00, 38.48], ["met5", 2534.06, 38.48]]
sources.VGND = [["met5", 1.00, 1239.08], ["met5", 2534.06, 1239.08], ["met5", 1.00, 1211.48], ["met5", 2534.06, 1211.48], ["met5", 1.00, 1183.88], ["met5", 2534.06, 1183.88], ["met5", 1.00, 1156.28], ["met5", 2534.06, 1156.28], ["met5", 1.00, 1128.68], ["met5", 2534.06, 1128.68], ["met5", 1.00, 1101.08], ["met5", 2534.06, 1101.08], ["met5", 1.00, 1073.48], ["met5", 2534.06, 1073.48], ["met5", 1.00, 1045.88], ["met5", 2534.06, 1045.88], ["met5", 1.00, 1018.28], ["met5", 2534.06, 1018.28], ["met5", 1.00, 990.68], ["met5", 2534.06, 990.68], ["met5", 1.00, 963.08], ["met5", 2534.06, 963.08], ["met5", 1.00, 935.48], ["met5", 2534.06, 935.48], ["met5", 1.00, 907.88], ["met5", 2534.06, 907.88], ["met5", 1.00, 880.28], ["met5", 2534.06, 880.28], ["met5", 1.00, 852.68], ["met5", 2534.06, 852.68], ["met5", 1.00, 825.08], ["met5", 2534.06, 825.08], ["met5", 1.00, 797.48], ["met5", 2534.06, 797.48], ["met5", 1.00, 769.88], ["met5", 2534.06, 769.88], ["met5", 1.00, 742.28], ["met5", 2534.06, 742.28], ["met5", 1.00, 714.68], ["met5", 2534.06, 714.68], ["met5", 1.00, 687.08], ["met5", 2534.06, 687.08], ["met5", 1.00, 659.48], ["met5", 2534.06, 659.48], ["met5", 1.00, 631.88], ["met5", 2534.06, 631.88], ["met5", 1.00, 604.28], ["met5", 2534.06, 604.28], ["met5", 1.00, 576.68], ["met5", 2534.06, 576.68], ["met5", 1.00, 549.08], ["met5", 2534.06, 549.08], ["met5", 1.00, 521.48], ["met5", 2534.06, 521.48], ["met5", 1.00, 493.88], ["met5", 2534.06, 493.88], ["met5", 1.00, 466.28], ["met5", 2534.06, 466.28], ["met5", 1.00, 438.68], ["met5", 2534.06, 438.68], ["met5", 1.00, 411.08], ["met5", 2534.06, 411.08], ["met5", 1.00, 383.48], ["met5", 2534.06, 383.48], ["met5", 1.00, 355.88], ["met5", 2534.06, 355.88], ["met5", 1.00, 328.28], ["met5", 2534.06, 328.28], ["met5", 1.00, 300.68], ["met5", 2534.06, 300.68], ["met5", 1.00, 273.08], ["met5", 2534.06, 273.08], ["met5", 1.00, 245.48], ["met5", 2534.06, 245.48], ["met5", 1.00, 217.88], ["met5", 2534.06, 217.88], ["met5", 1.00, 190.28], ["met5", 2534.06, 190.28], ["met5", 1.00, 162.68], ["met5", 2534.06, 162.68], ["met5", 1.00, 135.08], ["met5", 2534.06, 135.08], ["met5", 1.00, 107.48], ["met5", 2534.06, 107.48], ["met5", 1.00, 79.88], ["met5", 2534.06, 79.88], ["met5", 1.00, 52.28], ["met5", 2534.06, 52.28], ["met5", 1.00, 24.68], ["met5", 2534.06, 24.68]]
