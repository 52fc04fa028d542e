# Feed points where the chip's TopMetal2 straps cross the derivative's TopMetal1 supply pins, as
# written by scripts/feed_points.tcl from the routed database (make PRODUCT=l1b6 feed-points).
[power]
sources.VDD = [
  ["TopMetal1", 3249.64, 100.0],
  ["TopMetal1", 3249.64, 300.0],
  ["TopMetal1", 3249.64, 500.0],
  ["TopMetal1", 3174.72, 100.0],
  ["TopMetal1", 3174.72, 300.0],
  ["TopMetal1", 3174.72, 500.0],
  ["TopMetal1", 3099.80, 100.0],
  ["TopMetal1", 3099.80, 300.0],
  ["TopMetal1", 3099.80, 500.0],
  ["TopMetal1", 3024.88, 100.0],
  ["TopMetal1", 3024.88, 300.0],
  ["TopMetal1", 3024.88, 500.0],
  ["TopMetal1", 2949.96, 100.0],
  ["TopMetal1", 2949.96, 300.0],
  ["TopMetal1", 2949.96, 500.0],
  ["TopMetal1", 2875.04, 100.0],
  ["TopMetal1", 2875.04, 300.0],
  ["TopMetal1", 2875.04, 500.0],
  ["TopMetal1", 2800.12, 100.0],
  ["TopMetal1", 2800.12, 300.0],
  ["TopMetal1", 2800.12, 500.0],
  ["TopMetal1", 2725.20, 100.0],
  ["TopMetal1", 2725.20, 300.0],
  ["TopMetal1", 2725.20, 500.0],
  ["TopMetal1", 2650.28, 100.0],
  ["TopMetal1", 2650.28, 300.0],
  ["TopMetal1", 2650.28, 500.0],
  ["TopMetal1", 2575.36, 100.0],
  ["TopMetal1", 2575.36, 300.0],
  ["TopMetal1", 2575.36, 500.0],
  ["TopMetal1", 2500.44, 100.0],
  ["TopMetal1", 2500.44, 300.0],
  ["TopMetal1", 2500.44, 500.0],
  ["TopMetal1", 2425.52, 100.0],
  ["TopMetal1", 2425.52, 300.0],
  ["TopMetal1", 2425.52, 500.0],
  ["TopMetal1", 2350.60, 100.0],
  ["TopMetal1", 2350.60, 300.0],
  ["TopMetal1", 2350.60, 500.0],
  ["TopMetal1", 2275.68, 100.0],
  ["TopMetal1", 2275.68, 300.0],
  ["TopMetal1", 2275.68, 500.0],
  ["TopMetal1", 2200.76, 100.0],
  ["TopMetal1", 2200.76, 300.0],
  ["TopMetal1", 2200.76, 500.0],
  ["TopMetal1", 2125.84, 100.0],
  ["TopMetal1", 2125.84, 300.0],
  ["TopMetal1", 2125.84, 500.0],
  ["TopMetal1", 2050.92, 100.0],
  ["TopMetal1", 2050.92, 300.0],
  ["TopMetal1", 2050.92, 500.0],
  ["TopMetal1", 1976.00, 100.0],
  ["TopMetal1", 1976.00, 300.0],
  ["TopMetal1", 1976.00, 500.0],
  ["TopMetal1", 1901.08, 100.0],
  ["TopMetal1", 1901.08, 300.0],
  ["TopMetal1", 1901.08, 500.0],
  ["TopMetal1", 1826.16, 100.0],
  ["TopMetal1", 1826.16, 300.0],
  ["TopMetal1", 1826.16, 500.0],
  ["TopMetal1", 1751.24, 100.0],
  ["TopMetal1", 1751.24, 300.0],
  ["TopMetal1", 1751.24, 500.0],
  ["TopMetal1", 1676.32, 100.0],
  ["TopMetal1", 1676.32, 300.0],
  ["TopMetal1", 1676.32, 500.0],
  ["TopMetal1", 1601.40, 100.0],
  ["TopMetal1", 1601.40, 300.0],
  ["TopMetal1", 1601.40, 500.0],
  ["TopMetal1", 1526.48, 100.0],
  ["TopMetal1", 1526.48, 300.0],
  ["TopMetal1", 1526.48, 500.0],
  ["TopMetal1", 1451.56, 100.0],
  ["TopMetal1", 1451.56, 300.0],
  ["TopMetal1", 1451.56, 500.0],
  ["TopMetal1", 1376.64, 100.0],
  ["TopMetal1", 1376.64, 300.0],
  ["TopMetal1", 1376.64, 500.0],
  ["TopMetal1", 1301.72, 100.0],
  ["TopMetal1", 1301.72, 300.0],
  ["TopMetal1", 1301.72, 500.0],
  ["TopMetal1", 1226.80, 100.0],
  ["TopMetal1", 1226.80, 300.0],
  ["TopMetal1", 1226.80, 500.0],
  ["TopMetal1", 1151.88, 100.0],
  ["TopMetal1", 1151.88, 300.0],
  ["TopMetal1", 1151.88, 500.0],
  ["TopMetal1", 1076.96, 100.0],
  ["TopMetal1", 1076.96, 300.0],
  ["TopMetal1", 1076.96, 500.0],
  ["TopMetal1", 1002.04, 100.0],
  ["TopMetal1", 1002.04, 300.0],
  ["TopMetal1", 1002.04, 500.0],
  ["TopMetal1", 927.12, 100.0],
  ["TopMetal1", 927.12, 300.0],
  ["TopMetal1", 927.12, 500.0],
  ["TopMetal1", 852.20, 100.0],
  ["TopMetal1", 852.20, 300.0],
  ["TopMetal1", 852.20, 500.0],
  ["TopMetal1", 777.28, 100.0],
  ["TopMetal1", 777.28, 300.0],
  ["TopMetal1", 777.28, 500.0],
  ["TopMetal1", 702.36, 100.0],
  ["TopMetal1", 702.36, 300.0],
  ["TopMetal1", 702.36, 500.0],
  ["TopMetal1", 627.44, 100.0],
  ["TopMetal1", 627.44, 300.0],
  ["TopMetal1", 627.44, 500.0],
  ["TopMetal1", 552.52, 100.0],
  ["TopMetal1", 552.52, 300.0],
  ["TopMetal1", 552.52, 500.0],
  ["TopMetal1", 477.60, 100.0],
  ["TopMetal1", 477.60, 300.0],
  ["TopMetal1", 477.60, 500.0],
  ["TopMetal1", 402.68, 100.0],
  ["TopMetal1", 402.68, 300.0],
  ["TopMetal1", 402.68, 500.0],
  ["TopMetal1", 327.76, 100.0],
  ["TopMetal1", 327.76, 300.0],
  ["TopMetal1", 327.76, 500.0],
  ["TopMetal1", 252.84, 100.0],
  ["TopMetal1", 252.84, 300.0],
  ["TopMetal1", 252.84, 500.0],
  ["TopMetal1", 177.92, 100.0],
  ["TopMetal1", 177.92, 300.0],
  ["TopMetal1", 177.92, 500.0],
  ["TopMetal1", 103.00, 100.0],
  ["TopMetal1", 103.00, 300.0],
  ["TopMetal1", 103.00, 500.0],
  ["TopMetal1", 28.08, 100.0],
  ["TopMetal1", 28.08, 300.0],
  ["TopMetal1", 28.08, 500.0],
]
sources.VSS = [
  ["TopMetal1", 3241.64, 100.0],
  ["TopMetal1", 3241.64, 300.0],
  ["TopMetal1", 3241.64, 500.0],
  ["TopMetal1", 3166.72, 100.0],
  ["TopMetal1", 3166.72, 300.0],
  ["TopMetal1", 3166.72, 500.0],
  ["TopMetal1", 3091.80, 100.0],
  ["TopMetal1", 3091.80, 300.0],
  ["TopMetal1", 3091.80, 500.0],
  ["TopMetal1", 3016.88, 100.0],
  ["TopMetal1", 3016.88, 300.0],
  ["TopMetal1", 3016.88, 500.0],
  ["TopMetal1", 2941.96, 100.0],
  ["TopMetal1", 2941.96, 300.0],
  ["TopMetal1", 2941.96, 500.0],
  ["TopMetal1", 2867.04, 100.0],
  ["TopMetal1", 2867.04, 300.0],
  ["TopMetal1", 2867.04, 500.0],
  ["TopMetal1", 2792.12, 100.0],
  ["TopMetal1", 2792.12, 300.0],
  ["TopMetal1", 2792.12, 500.0],
  ["TopMetal1", 2717.20, 100.0],
  ["TopMetal1", 2717.20, 300.0],
  ["TopMetal1", 2717.20, 500.0],
  ["TopMetal1", 2642.28, 100.0],
  ["TopMetal1", 2642.28, 300.0],
  ["TopMetal1", 2642.28, 500.0],
  ["TopMetal1", 2567.36, 100.0],
  ["TopMetal1", 2567.36, 300.0],
  ["TopMetal1", 2567.36, 500.0],
  ["TopMetal1", 2492.44, 100.0],
  ["TopMetal1", 2492.44, 300.0],
  ["TopMetal1", 2492.44, 500.0],
  ["TopMetal1", 2417.52, 100.0],
  ["TopMetal1", 2417.52, 300.0],
  ["TopMetal1", 2417.52, 500.0],
  ["TopMetal1", 2342.60, 100.0],
  ["TopMetal1", 2342.60, 300.0],
  ["TopMetal1", 2342.60, 500.0],
  ["TopMetal1", 2267.68, 100.0],
  ["TopMetal1", 2267.68, 300.0],
  ["TopMetal1", 2267.68, 500.0],
  ["TopMetal1", 2192.76, 100.0],
  ["TopMetal1", 2192.76, 300.0],
  ["TopMetal1", 2192.76, 500.0],
  ["TopMetal1", 2117.84, 100.0],
  ["TopMetal1", 2117.84, 300.0],
  ["TopMetal1", 2117.84, 500.0],
  ["TopMetal1", 2042.92, 100.0],
  ["TopMetal1", 2042.92, 300.0],
  ["TopMetal1", 2042.92, 500.0],
  ["TopMetal1", 1968.00, 100.0],
  ["TopMetal1", 1968.00, 300.0],
  ["TopMetal1", 1968.00, 500.0],
  ["TopMetal1", 1893.08, 100.0],
  ["TopMetal1", 1893.08, 300.0],
  ["TopMetal1", 1893.08, 500.0],
  ["TopMetal1", 1818.16, 100.0],
  ["TopMetal1", 1818.16, 300.0],
  ["TopMetal1", 1818.16, 500.0],
  ["TopMetal1", 1743.24, 100.0],
  ["TopMetal1", 1743.24, 300.0],
  ["TopMetal1", 1743.24, 500.0],
  ["TopMetal1", 1668.32, 100.0],
  ["TopMetal1", 1668.32, 300.0],
  ["TopMetal1", 1668.32, 500.0],
  ["TopMetal1", 1593.40, 100.0],
  ["TopMetal1", 1593.40, 300.0],
  ["TopMetal1", 1593.40, 500.0],
  ["TopMetal1", 1518.48, 100.0],
  ["TopMetal1", 1518.48, 300.0],
  ["TopMetal1", 1518.48, 500.0],
  ["TopMetal1", 1443.56, 100.0],
  ["TopMetal1", 1443.56, 300.0],
  ["TopMetal1", 1443.56, 500.0],
  ["TopMetal1", 1368.64, 100.0],
  ["TopMetal1", 1368.64, 300.0],
  ["TopMetal1", 1368.64, 500.0],
  ["TopMetal1", 1293.72, 100.0],
  ["TopMetal1", 1293.72, 300.0],
  ["TopMetal1", 1293.72, 500.0],
  ["TopMetal1", 1218.80, 100.0],
  ["TopMetal1", 1218.80, 300.0],
  ["TopMetal1", 1218.80, 500.0],
  ["TopMetal1", 1143.88, 100.0],
  ["TopMetal1", 1143.88, 300.0],
  ["TopMetal1", 1143.88, 500.0],
  ["TopMetal1", 1068.96, 100.0],
  ["TopMetal1", 1068.96, 300.0],
  ["TopMetal1", 1068.96, 500.0],
  ["TopMetal1", 994.04, 100.0],
  ["TopMetal1", 994.04, 300.0],
  ["TopMetal1", 994.04, 500.0],
  ["TopMetal1", 919.12, 100.0],
  ["TopMetal1", 919.12, 300.0],
  ["TopMetal1", 919.12, 500.0],
  ["TopMetal1", 844.20, 100.0],
  ["TopMetal1", 844.20, 300.0],
  ["TopMetal1", 844.20, 500.0],
  ["TopMetal1", 769.28, 100.0],
  ["TopMetal1", 769.28, 300.0],
  ["TopMetal1", 769.28, 500.0],
  ["TopMetal1", 694.36, 100.0],
  ["TopMetal1", 694.36, 300.0],
  ["TopMetal1", 694.36, 500.0],
  ["TopMetal1", 619.44, 100.0],
  ["TopMetal1", 619.44, 300.0],
  ["TopMetal1", 619.44, 500.0],
  ["TopMetal1", 544.52, 100.0],
  ["TopMetal1", 544.52, 300.0],
  ["TopMetal1", 544.52, 500.0],
  ["TopMetal1", 469.60, 100.0],
  ["TopMetal1", 469.60, 300.0],
  ["TopMetal1", 469.60, 500.0],
  ["TopMetal1", 394.68, 100.0],
  ["TopMetal1", 394.68, 300.0],
  ["TopMetal1", 394.68, 500.0],
  ["TopMetal1", 319.76, 100.0],
  ["TopMetal1", 319.76, 300.0],
  ["TopMetal1", 319.76, 500.0],
  ["TopMetal1", 244.84, 100.0],
  ["TopMetal1", 244.84, 300.0],
  ["TopMetal1", 244.84, 500.0],
  ["TopMetal1", 169.92, 100.0],
  ["TopMetal1", 169.92, 300.0],
  ["TopMetal1", 169.92, 500.0],
  ["TopMetal1", 95.00, 100.0],
  ["TopMetal1", 95.00, 300.0],
  ["TopMetal1", 95.00, 500.0],
  ["TopMetal1", 20.08, 100.0],
  ["TopMetal1", 20.08, 300.0],
  ["TopMetal1", 20.08, 500.0],
]
