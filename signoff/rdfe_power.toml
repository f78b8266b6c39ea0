# Feed points at both ends of every met5 strap, written by the floorplan stage (make power-sources)
[power]
sources.VPWR = [["met5", 1.00, 1446.08], ["met5", 2936.56, 1446.08], ["met5", 1.00, 1418.48], ["met5", 2936.56, 1418.48], ["met5", 1.00, 1390.88], ["met5", 2936.56, 1390.88], ["met5", 1.00, 1363.28], ["met5", 2936.56, 1363.28], ["met5", 1.00, 1335.68], ["met5", 2936.56, 1335.68], ["met5", 1.00, 1308.08], ["met5", 2936.56, 1308.08], ["met5", 1.00, 1280.48], ["met5", 2936.56, 1280.48], ["met5", 1.00, 1252.88], ["met5", 2936.56, 1252.88], ["met5", 1.00, 1225.28], ["met5", 2936.56, 1225.28], ["met5", 1.00, 1197.68], ["met5", 2936.56, 1197.68], ["met5", 1.00, 1170.08], ["met5", 2936.56, 1170.08], ["met5", 1.00, 1142.48], ["met5", 2936.56, 1142.48], ["met5", 1.00, 1114.88], ["met5", 2936.56, 1114.88], ["met5", 1.00, 1087.28], ["met5", 2936.56, 1087.28], ["met5", 1.00, 1059.68], ["met5", 2936.56, 1059.68], ["met5", 1.00, 1032.08], ["met5", 2936.56, 1032.08], ["met5", 1.00, 1004.48], ["met5", 2936.56, 1004.48], ["met5", 1.00, 976.88], ["met5", 2936.56, 976.88], ["met5", 1.00, 949.28], ["met5", 2936.56, 949.28], ["met5", 1.00, 921.68], ["met5", 2936.56, 921.68], ["met5", 1.00, 894.08], ["met5", 2936.56, 894.08], ["met5", 1.00, 866.48], ["met5", 2936.56, 866.48], ["met5", 1.00, 838.88], ["met5", 2936.56, 838.88], ["met5", 1.00, 811.28], ["met5", 2936.56, 811.28], ["met5", 1.00, 783.68], ["met5", 2936.56, 783.68], ["met5", 1.00, 756.08], ["met5", 2936.56, 756.08], ["met5", 1.00, 728.48], ["met5", 2936.56, 728.48], ["met5", 1.00, 700.88], ["met5", 2936.56, 700.88], ["met5", 1.00, 673.28], ["met5", 2936.56, 673.28], ["met5", 1.00, 645.68], ["met5", 2936.56, 645.68], ["met5", 1.00, 618.08], ["met5", 2936.56, 618.08], ["met5", 1.00, 590.48], ["met5", 2936.56, 590.48], ["met5", 1.00, 562.88], ["met5", 2936.56, 562.88], ["met5", 1.00, 535.28], ["met5", 2936.56, 535.28], ["met5", 1.00, 507.68], ["met5", 2936.56, 507.68], ["met5", 1.00, 480.08], ["met5", 2936.56, 480.08], ["met5", 1.00, 452.48], ["met5", 2936.56, 452.48], ["met5", 1.00, 424.88], ["met5", 2936.56, 424.88], ["met5", 1.00, 397.28], ["met5", 2936.56, 397.28], ["met5", 1.00, 369.68], ["met5", 2936.56, 369.68], ["met5", 1.00, 342.08], ["met5", 2936.56, 342.08], ["met5", 1.00, 314.48], ["met5", 2936.56, 314.48], ["met5", 1.00, 286.88], ["met5", 2936.56, 286.88], ["met5", 1.00, 259.28], ["met5", 2936.56, 259.28], ["met5", 1.00, 231.68], ["met5", 2936.56, 231.68], ["met5", 1.00, 204.08], ["met5", 2936.56, 204.08], ["met5", 1.00, 176.48], ["met5", 2936.56, 176.48], ["met5", 1.00, 148.88], ["met5", 2936.56, 148.88], ["met5", 1.00, 121.28], ["met5", 2936.56, 121.28], ["met5", 1.00, 93.68], ["met5", 2936.56, 93.68], ["met5", 1.00, 66.08], ["met5", 2936.56, 66.08], ["met5", 1.00, 38.48], ["met5", 2936.56, 38.48]]
sources.VGND = [["met5", 1.00, 1432.28], ["met5", 2936.56, 1432.28], ["met5", 1.00, 1404.68], ["met5", 2936.56, 1404.68], ["met5", 1.00, 1377.08], ["met5", 2936.56, 1377.08], ["met5", 1.00, 1349.48], ["met5", 2936.56, 1349.48], ["met5", 1.00, 1321.88], ["met5", 2936.56, 1321.88], ["met5", 1.00, 1294.28], ["met5", 2936.56, 1294.28], ["met5", 1.00, 1266.68], ["met5", 2936.56, 1266.68], ["met5", 1.00, 1239.08], ["met5", 2936.56, 1239.08], ["met5", 1.00, 1211.48], ["met5", 2936.56, 1211.48], ["met5", 1.00, 1183.88], ["met5", 2936.56, 1183.88], ["met5", 1.00, 1156.28], ["met5", 2936.56, 1156.28], ["met5", 1.00, 1128.68], ["met5", 2936.56, 1128.68], ["met5", 1.00, 1101.08], ["met5", 2936.56, 1101.08], ["met5", 1.00, 1073.48], ["met5", 2936.56, 1073.48], ["met5", 1.00, 1045.88], ["met5", 2936.56, 1045.88], ["met5", 1.00, 1018.28], ["met5", 2936.56, 1018.28], ["met5", 1.00, 990.68], ["met5", 2936.56, 990.68], ["met5", 1.00, 963.08], ["met5", 2936.56, 963.08], ["met5", 1.00, 935.48], ["met5", 2936.56, 935.48], ["met5", 1.00, 907.88], ["met5", 2936.56, 907.88], ["met5", 1.00, 880.28], ["met5", 2936.56, 880.28], ["met5", 1.00, 852.68], ["met5", 2936.56, 852.68], ["met5", 1.00, 825.08], ["met5", 2936.56, 825.08], ["met5", 1.00, 797.48], ["met5", 2936.56, 797.48], ["met5", 1.00, 769.88], ["met5", 2936.56, 769.88], ["met5", 1.00, 742.28], ["met5", 2936.56, 742.28], ["met5", 1.00, 714.68], ["met5", 2936.56, 714.68], ["met5", 1.00, 687.08], ["met5", 2936.56, 687.08], ["met5", 1.00, 659.48], ["met5", 2936.56, 659.48], ["met5", 1.00, 631.88], ["met5", 2936.56, 631.88], ["met5", 1.00, 604.28], ["met5", 2936.56, 604.28], ["met5", 1.00, 576.68], ["met5", 2936.56, 576.68], ["met5", 1.00, 549.08], ["met5", 2936.56, 549.08], ["met5", 1.00, 521.48], ["met5", 2936.56, 521.48], ["met5", 1.00, 493.88], ["met5", 2936.56, 493.88], ["met5", 1.00, 466.28], ["met5", 2936.56, 466.28], ["met5", 1.00, 438.68], ["met5", 2936.56, 438.68], ["met5", 1.00, 411.08], ["met5", 2936.56, 411.08], ["met5", 1.00, 383.48], ["met5", 2936.56, 383.48], ["met5", 1.00, 355.88], ["met5", 2936.56, 355.88], ["met5", 1.00, 328.28], ["met5", 2936.56, 328.28], ["met5", 1.00, 300.68], ["met5", 2936.56, 300.68], ["met5", 1.00, 273.08], ["met5", 2936.56, 273.08], ["met5", 1.00, 245.48], ["met5", 2936.56, 245.48], ["met5", 1.00, 217.88], ["met5", 2936.56, 217.88], ["met5", 1.00, 190.28], ["met5", 2936.56, 190.28], ["met5", 1.00, 162.68], ["met5", 2936.56, 162.68], ["met5", 1.00, 135.08], ["met5", 2936.56, 135.08], ["met5", 1.00, 107.48], ["met5", 2936.56, 107.48], ["met5", 1.00, 79.88], ["met5", 2936.56, 79.88], ["met5", 1.00, 52.28], ["met5", 2936.56, 52.28], ["met5", 1.00, 24.68], ["met5", 2936.56, 24.68]]
