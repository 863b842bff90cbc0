# Feed points of the block's supplies, written by flow/power_sources.tcl from the grid database
# Each point is the centre of a met5 supply pin at the west or east block edge, in um.

[power.sources]
VDD = [
    ["met5", 2499.940, 57.120],
    ["met5", 2.000, 57.120],
    ["met5", 2499.940, 84.320],
    ["met5", 2.000, 84.320],
    ["met5", 2499.940, 111.520],
    ["met5", 2.000, 111.520],
    ["met5", 2499.940, 138.720],
    ["met5", 2.000, 138.720],
    ["met5", 2499.940, 165.920],
    ["met5", 2.000, 165.920],
    ["met5", 2499.940, 193.120],
    ["met5", 2.000, 193.120],
    ["met5", 2499.940, 220.320],
    ["met5", 2.000, 220.320],
    ["met5", 2499.940, 247.520],
    ["met5", 2.000, 247.520],
    ["met5", 2499.940, 274.720],
    ["met5", 2.000, 274.720],
    ["met5", 2499.940, 301.920],
    ["met5", 2.000, 301.920],
    ["met5", 2499.940, 329.120],
    ["met5", 2.000, 329.120],
    ["met5", 2499.940, 356.320],
    ["met5", 2.000, 356.320],
    ["met5", 2499.940, 383.520],
    ["met5", 2.000, 383.520],
    ["met5", 2499.940, 410.720],
    ["met5", 2.000, 410.720],
    ["met5", 2499.940, 437.920],
    ["met5", 2.000, 437.920],
    ["met5", 2499.940, 465.120],
    ["met5", 2.000, 465.120],
    ["met5", 2499.940, 492.320],
    ["met5", 2.000, 492.320],
    ["met5", 2499.940, 519.520],
    ["met5", 2.000, 519.520],
    ["met5", 2499.940, 546.720],
    ["met5", 2.000, 546.720],
    ["met5", 2499.940, 573.920],
    ["met5", 2.000, 573.920],
    ["met5", 2499.940, 601.120],
    ["met5", 2.000, 601.120],
    ["met5", 2499.940, 628.320],
    ["met5", 2.000, 628.320],
    ["met5", 2499.940, 655.520],
    ["met5", 2.000, 655.520],
    ["met5", 2499.940, 682.720],
    ["met5", 2.000, 682.720],
    ["met5", 2499.940, 709.920],
    ["met5", 2.000, 709.920],
    ["met5", 2499.940, 737.120],
    ["met5", 2.000, 737.120],
    ["met5", 2499.940, 764.320],
    ["met5", 2.000, 764.320],
    ["met5", 2499.940, 791.520],
    ["met5", 2.000, 791.520],
    ["met5", 2499.940, 818.720],
    ["met5", 2.000, 818.720],
    ["met5", 2499.940, 845.920],
    ["met5", 2.000, 845.920],
    ["met5", 2499.940, 873.120],
    ["met5", 2.000, 873.120],
    ["met5", 2499.940, 900.320],
    ["met5", 2.000, 900.320],
    ["met5", 2499.940, 927.520],
    ["met5", 2.000, 927.520],
    ["met5", 2499.940, 954.720],
    ["met5", 2.000, 954.720],
    ["met5", 2499.940, 981.920],
    ["met5", 2.000, 981.920],
    ["met5", 2499.940, 1009.120],
    ["met5", 2.000, 1009.120],
    ["met5", 2499.940, 1036.320],
    ["met5", 2.000, 1036.320],
    ["met5", 2499.940, 1063.520],
    ["met5", 2.000, 1063.520],
    ["met5", 2499.940, 1090.720],
    ["met5", 2.000, 1090.720],
    ["met5", 2499.940, 1117.920],
    ["met5", 2.000, 1117.920],
    ["met5", 2499.940, 1145.120],
    ["met5", 2.000, 1145.120],
    ["met5", 2499.940, 1172.320],
    ["met5", 2.000, 1172.320],
    ["met5", 2499.940, 1199.520],
    ["met5", 2.000, 1199.520],
    ["met5", 2499.940, 1226.720],
    ["met5", 2.000, 1226.720],
    ["met5", 2499.940, 1253.920],
    ["met5", 2.000, 1253.920],
    ["met5", 2499.940, 1281.120],
    ["met5", 2.000, 1281.120],
    ["met5", 2499.940, 1308.320],
    ["met5", 2.000, 1308.320],
    ["met5", 2499.940, 1335.520],
    ["met5", 2.000, 1335.520],
    ["met5", 2499.940, 1362.720],
    ["met5", 2.000, 1362.720],
    ["met5", 2499.940, 1389.920],
    ["met5", 2.000, 1389.920],
    ["met5", 2499.940, 1417.120],
    ["met5", 2.000, 1417.120],
    ["met5", 2499.940, 1444.320],
    ["met5", 2.000, 1444.320],
    ["met5", 2499.940, 1471.520],
    ["met5", 2.000, 1471.520],
    ["met5", 2499.940, 1498.720],
    ["met5", 2.000, 1498.720],
    ["met5", 2499.940, 1525.920],
    ["met5", 2.000, 1525.920],
    ["met5", 2499.940, 1553.120],
    ["met5", 2.000, 1553.120],
    ["met5", 2499.940, 1580.320],
    ["met5", 2.000, 1580.320],
    ["met5", 2499.940, 1607.520],
    ["met5", 2.000, 1607.520],
    ["met5", 2499.940, 1634.720],
    ["met5", 2.000, 1634.720],
    ["met5", 2499.940, 1661.920],
    ["met5", 2.000, 1661.920],
    ["met5", 2499.940, 1689.120],
    ["met5", 2.000, 1689.120],
]
VSS = [
    ["met5", 2499.940, 43.520],
    ["met5", 2.000, 43.520],
    ["met5", 2499.940, 70.720],
    ["met5", 2.000, 70.720],
    ["met5", 2499.940, 97.920],
    ["met5", 2.000, 97.920],
    ["met5", 2499.940, 125.120],
    ["met5", 2.000, 125.120],
    ["met5", 2499.940, 152.320],
    ["met5", 2.000, 152.320],
    ["met5", 2499.940, 179.520],
    ["met5", 2.000, 179.520],
    ["met5", 2499.940, 206.720],
    ["met5", 2.000, 206.720],
    ["met5", 2499.940, 233.920],
    ["met5", 2.000, 233.920],
    ["met5", 2499.940, 261.120],
    ["met5", 2.000, 261.120],
    ["met5", 2499.940, 288.320],
    ["met5", 2.000, 288.320],
    ["met5", 2499.940, 315.520],
    ["met5", 2.000, 315.520],
    ["met5", 2499.940, 342.720],
    ["met5", 2.000, 342.720],
    ["met5", 2499.940, 369.920],
    ["met5", 2.000, 369.920],
    ["met5", 2499.940, 397.120],
    ["met5", 2.000, 397.120],
    ["met5", 2499.940, 424.320],
    ["met5", 2.000, 424.320],
    ["met5", 2499.940, 451.520],
    ["met5", 2.000, 451.520],
    ["met5", 2499.940, 478.720],
    ["met5", 2.000, 478.720],
    ["met5", 2499.940, 505.920],
    ["met5", 2.000, 505.920],
    ["met5", 2499.940, 533.120],
    ["met5", 2.000, 533.120],
    ["met5", 2499.940, 560.320],
    ["met5", 2.000, 560.320],
    ["met5", 2499.940, 587.520],
    ["met5", 2.000, 587.520],
    ["met5", 2499.940, 614.720],
    ["met5", 2.000, 614.720],
    ["met5", 2499.940, 641.920],
    ["met5", 2.000, 641.920],
    ["met5", 2499.940, 669.120],
    ["met5", 2.000, 669.120],
    ["met5", 2499.940, 696.320],
    ["met5", 2.000, 696.320],
    ["met5", 2499.940, 723.520],
    ["met5", 2.000, 723.520],
    ["met5", 2499.940, 750.720],
    ["met5", 2.000, 750.720],
    ["met5", 2499.940, 777.920],
    ["met5", 2.000, 777.920],
    ["met5", 2499.940, 805.120],
    ["met5", 2.000, 805.120],
    ["met5", 2499.940, 832.320],
    ["met5", 2.000, 832.320],
    ["met5", 2499.940, 859.520],
    ["met5", 2.000, 859.520],
    ["met5", 2499.940, 886.720],
    ["met5", 2.000, 886.720],
    ["met5", 2499.940, 913.920],
    ["met5", 2.000, 913.920],
    ["met5", 2499.940, 941.120],
    ["met5", 2.000, 941.120],
    ["met5", 2499.940, 968.320],
    ["met5", 2.000, 968.320],
    ["met5", 2499.940, 995.520],
    ["met5", 2.000, 995.520],
    ["met5", 2499.940, 1022.720],
    ["met5", 2.000, 1022.720],
    ["met5", 2499.940, 1049.920],
    ["met5", 2.000, 1049.920],
    ["met5", 2499.940, 1077.120],
    ["met5", 2.000, 1077.120],
    ["met5", 2499.940, 1104.320],
    ["met5", 2.000, 1104.320],
    ["met5", 2499.940, 1131.520],
    ["met5", 2.000, 1131.520],
    ["met5", 2499.940, 1158.720],
    ["met5", 2.000, 1158.720],
    ["met5", 2499.940, 1185.920],
    ["met5", 2.000, 1185.920],
    ["met5", 2499.940, 1213.120],
    ["met5", 2.000, 1213.120],
    ["met5", 2499.940, 1240.320],
    ["met5", 2.000, 1240.320],
    ["met5", 2499.940, 1267.520],
    ["met5", 2.000, 1267.520],
    ["met5", 2499.940, 1294.720],
    ["met5", 2.000, 1294.720],
    ["met5", 2499.940, 1321.920],
    ["met5", 2.000, 1321.920],
    ["met5", 2499.940, 1349.120],
    ["met5", 2.000, 1349.120],
    ["met5", 2499.940, 1376.320],
    ["met5", 2.000, 1376.320],
    ["met5", 2499.940, 1403.520],
    ["met5", 2.000, 1403.520],
    ["met5", 2499.940, 1430.720],
    ["met5", 2.000, 1430.720],
    ["met5", 2499.940, 1457.920],
    ["met5", 2.000, 1457.920],
    ["met5", 2499.940, 1485.120],
    ["met5", 2.000, 1485.120],
    ["met5", 2499.940, 1512.320],
    ["met5", 2.000, 1512.320],
    ["met5", 2499.940, 1539.520],
    ["met5", 2.000, 1539.520],
    ["met5", 2499.940, 1566.720],
    ["met5", 2.000, 1566.720],
    ["met5", 2499.940, 1593.920],
    ["met5", 2.000, 1593.920],
    ["met5", 2499.940, 1621.120],
    ["met5", 2.000, 1621.120],
    ["met5", 2499.940, 1648.320],
    ["met5", 2.000, 1648.320],
    ["met5", 2499.940, 1675.520],
    ["met5", 2.000, 1675.520],
]
