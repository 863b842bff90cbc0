# Feed points of the block's supplies, written by flow/power_sources.tcl from the grid database
# Each point is the centre of a met5 supply pin at the west or east block edge, in um.

[power.sources]
VDD = [
    ["met5", 2409.780, 57.120],
    ["met5", 2.000, 57.120],
    ["met5", 2409.780, 84.320],
    ["met5", 2.000, 84.320],
    ["met5", 2409.780, 111.520],
    ["met5", 2.000, 111.520],
    ["met5", 2409.780, 138.720],
    ["met5", 2.000, 138.720],
    ["met5", 2409.780, 165.920],
    ["met5", 2.000, 165.920],
    ["met5", 2409.780, 193.120],
    ["met5", 2.000, 193.120],
    ["met5", 2409.780, 220.320],
    ["met5", 2.000, 220.320],
    ["met5", 2409.780, 247.520],
    ["met5", 2.000, 247.520],
    ["met5", 2409.780, 274.720],
    ["met5", 2.000, 274.720],
    ["met5", 2409.780, 301.920],
    ["met5", 2.000, 301.920],
    ["met5", 2409.780, 329.120],
    ["met5", 2.000, 329.120],
    ["met5", 2409.780, 356.320],
    ["met5", 2.000, 356.320],
    ["met5", 2409.780, 383.520],
    ["met5", 2.000, 383.520],
    ["met5", 2409.780, 410.720],
    ["met5", 2.000, 410.720],
    ["met5", 2409.780, 437.920],
    ["met5", 2.000, 437.920],
    ["met5", 2409.780, 465.120],
    ["met5", 2.000, 465.120],
    ["met5", 2409.780, 492.320],
    ["met5", 2.000, 492.320],
    ["met5", 2409.780, 519.520],
    ["met5", 2.000, 519.520],
    ["met5", 2409.780, 546.720],
    ["met5", 2.000, 546.720],
    ["met5", 2409.780, 573.920],
    ["met5", 2.000, 573.920],
    ["met5", 2409.780, 601.120],
    ["met5", 2.000, 601.120],
    ["met5", 2409.780, 628.320],
    ["met5", 2.000, 628.320],
    ["met5", 2409.780, 655.520],
    ["met5", 2.000, 655.520],
    ["met5", 2409.780, 682.720],
    ["met5", 2.000, 682.720],
    ["met5", 2409.780, 709.920],
    ["met5", 2.000, 709.920],
    ["met5", 2409.780, 737.120],
    ["met5", 2.000, 737.120],
    ["met5", 2409.780, 764.320],
    ["met5", 2.000, 764.320],
    ["met5", 2409.780, 791.520],
    ["met5", 2.000, 791.520],
    ["met5", 2409.780, 818.720],
    ["met5", 2.000, 818.720],
    ["met5", 2409.780, 845.920],
    ["met5", 2.000, 845.920],
    ["met5", 2409.780, 873.120],
    ["met5", 2.000, 873.120],
    ["met5", 2409.780, 900.320],
    ["met5", 2.000, 900.320],
    ["met5", 2409.780, 927.520],
    ["met5", 2.000, 927.520],
    ["met5", 2409.780, 954.720],
    ["met5", 2.000, 954.720],
    ["met5", 2409.780, 981.920],
    ["met5", 2.000, 981.920],
    ["met5", 2409.780, 1009.120],
    ["met5", 2.000, 1009.120],
    ["met5", 2409.780, 1036.320],
    ["met5", 2.000, 1036.320],
    ["met5", 2409.780, 1063.520],
    ["met5", 2.000, 1063.520],
    ["met5", 2409.780, 1090.720],
    ["met5", 2.000, 1090.720],
    ["met5", 2409.780, 1117.920],
    ["met5", 2.000, 1117.920],
    ["met5", 2409.780, 1145.120],
    ["met5", 2.000, 1145.120],
    ["met5", 2409.780, 1172.320],
    ["met5", 2.000, 1172.320],
    ["met5", 2409.780, 1199.520],
    ["met5", 2.000, 1199.520],
    ["met5", 2409.780, 1226.720],
    ["met5", 2.000, 1226.720],
    ["met5", 2409.780, 1253.920],
    ["met5", 2.000, 1253.920],
    ["met5", 2409.780, 1281.120],
    ["met5", 2.000, 1281.120],
    ["met5", 2409.780, 1308.320],
    ["met5", 2.000, 1308.320],
    ["met5", 2409.780, 1335.520],
    ["met5", 2.000, 1335.520],
    ["met5", 2409.780, 1362.720],
    ["met5", 2.000, 1362.720],
    ["met5", 2409.780, 1389.920],
    ["met5", 2.000, 1389.920],
    ["met5", 2409.780, 1417.120],
    ["met5", 2.000, 1417.120],
    ["met5", 2409.780, 1444.320],
    ["met5", 2.000, 1444.320],
    ["met5", 2409.780, 1471.520],
    ["met5", 2.000, 1471.520],
    ["met5", 2409.780, 1498.720],
    ["met5", 2.000, 1498.720],
    ["met5", 2409.780, 1525.920],
    ["met5", 2.000, 1525.920],
    ["met5", 2409.780, 1553.120],
    ["met5", 2.000, 1553.120],
    ["met5", 2409.780, 1580.320],
    ["met5", 2.000, 1580.320],
    ["met5", 2409.780, 1607.520],
    ["met5", 2.000, 1607.520],
    ["met5", 2409.780, 1634.720],
    ["met5", 2.000, 1634.720],
]
VSS = [
    ["met5", 2409.780, 43.520],
    ["met5", 2.000, 43.520],
    ["met5", 2409.780, 70.720],
    ["met5", 2.000, 70.720],
    ["met5", 2409.780, 97.920],
    ["met5", 2.000, 97.920],
    ["met5", 2409.780, 125.120],
    ["met5", 2.000, 125.120],
    ["met5", 2409.780, 152.320],
    ["met5", 2.000, 152.320],
    ["met5", 2409.780, 179.520],
    ["met5", 2.000, 179.520],
    ["met5", 2409.780, 206.720],
    ["met5", 2.000, 206.720],
    ["met5", 2409.780, 233.920],
    ["met5", 2.000, 233.920],
    ["met5", 2409.780, 261.120],
    ["met5", 2.000, 261.120],
    ["met5", 2409.780, 288.320],
    ["met5", 2.000, 288.320],
    ["met5", 2409.780, 315.520],
    ["met5", 2.000, 315.520],
    ["met5", 2409.780, 342.720],
    ["met5", 2.000, 342.720],
    ["met5", 2409.780, 369.920],
    ["met5", 2.000, 369.920],
    ["met5", 2409.780, 397.120],
    ["met5", 2.000, 397.120],
    ["met5", 2409.780, 424.320],
    ["met5", 2.000, 424.320],
    ["met5", 2409.780, 451.520],
    ["met5", 2.000, 451.520],
    ["met5", 2409.780, 478.720],
    ["met5", 2.000, 478.720],
    ["met5", 2409.780, 505.920],
    ["met5", 2.000, 505.920],
    ["met5", 2409.780, 533.120],
    ["met5", 2.000, 533.120],
    ["met5", 2409.780, 560.320],
    ["met5", 2.000, 560.320],
    ["met5", 2409.780, 587.520],
    ["met5", 2.000, 587.520],
    ["met5", 2409.780, 614.720],
    ["met5", 2.000, 614.720],
    ["met5", 2409.780, 641.920],
    ["met5", 2.000, 641.920],
    ["met5", 2409.780, 669.120],
    ["met5", 2.000, 669.120],
    ["met5", 2409.780, 696.320],
    ["met5", 2.000, 696.320],
    ["met5", 2409.780, 723.520],
    ["met5", 2.000, 723.520],
    ["met5", 2409.780, 750.720],
    ["met5", 2.000, 750.720],
    ["met5", 2409.780, 777.920],
    ["met5", 2.000, 777.920],
    ["met5", 2409.780, 805.120],
    ["met5", 2.000, 805.120],
    ["met5", 2409.780, 832.320],
    ["met5", 2.000, 832.320],
    ["met5", 2409.780, 859.520],
    ["met5", 2.000, 859.520],
    ["met5", 2409.780, 886.720],
    ["met5", 2.000, 886.720],
    ["met5", 2409.780, 913.920],
    ["met5", 2.000, 913.920],
    ["met5", 2409.780, 941.120],
    ["met5", 2.000, 941.120],
    ["met5", 2409.780, 968.320],
    ["met5", 2.000, 968.320],
    ["met5", 2409.780, 995.520],
    ["met5", 2.000, 995.520],
    ["met5", 2409.780, 1022.720],
    ["met5", 2.000, 1022.720],
    ["met5", 2409.780, 1049.920],
    ["met5", 2.000, 1049.920],
    ["met5", 2409.780, 1077.120],
    ["met5", 2.000, 1077.120],
    ["met5", 2409.780, 1104.320],
    ["met5", 2.000, 1104.320],
    ["met5", 2409.780, 1131.520],
    ["met5", 2.000, 1131.520],
    ["met5", 2409.780, 1158.720],
    ["met5", 2.000, 1158.720],
    ["met5", 2409.780, 1185.920],
    ["met5", 2.000, 1185.920],
    ["met5", 2409.780, 1213.120],
    ["met5", 2.000, 1213.120],
    ["met5", 2409.780, 1240.320],
    ["met5", 2.000, 1240.320],
    ["met5", 2409.780, 1267.520],
    ["met5", 2.000, 1267.520],
    ["met5", 2409.780, 1294.720],
    ["met5", 2.000, 1294.720],
    ["met5", 2409.780, 1321.920],
    ["met5", 2.000, 1321.920],
    ["met5", 2409.780, 1349.120],
    ["met5", 2.000, 1349.120],
    ["met5", 2409.780, 1376.320],
    ["met5", 2.000, 1376.320],
    ["met5", 2409.780, 1403.520],
    ["met5", 2.000, 1403.520],
    ["met5", 2409.780, 1430.720],
    ["met5", 2.000, 1430.720],
    ["met5", 2409.780, 1457.920],
    ["met5", 2.000, 1457.920],
    ["met5", 2409.780, 1485.120],
    ["met5", 2.000, 1485.120],
    ["met5", 2409.780, 1512.320],
    ["met5", 2.000, 1512.320],
    ["met5", 2409.780, 1539.520],
    ["met5", 2.000, 1539.520],
    ["met5", 2409.780, 1566.720],
    ["met5", 2.000, 1566.720],
    ["met5", 2409.780, 1593.920],
    ["met5", 2.000, 1593.920],
    ["met5", 2409.780, 1621.120],
    ["met5", 2.000, 1621.120],
]
