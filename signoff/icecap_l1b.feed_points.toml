# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins, as
# written by scripts/feed_points.tcl from the routed database (make feed-points).
[power]
sources.VDD = [
  ["TopMetal1", 3583.16, 100.0],
  ["TopMetal1", 3583.16, 300.0],
  ["TopMetal1", 3583.16, 500.0],
  ["TopMetal1", 3507.52, 100.0],
  ["TopMetal1", 3507.52, 300.0],
  ["TopMetal1", 3507.52, 500.0],
  ["TopMetal1", 3431.88, 100.0],
  ["TopMetal1", 3431.88, 300.0],
  ["TopMetal1", 3431.88, 500.0],
  ["TopMetal1", 3356.24, 100.0],
  ["TopMetal1", 3356.24, 300.0],
  ["TopMetal1", 3356.24, 500.0],
  ["TopMetal1", 3280.60, 100.0],
  ["TopMetal1", 3280.60, 300.0],
  ["TopMetal1", 3280.60, 500.0],
  ["TopMetal1", 3204.96, 100.0],
  ["TopMetal1", 3204.96, 300.0],
  ["TopMetal1", 3204.96, 500.0],
  ["TopMetal1", 3129.32, 100.0],
  ["TopMetal1", 3129.32, 300.0],
  ["TopMetal1", 3129.32, 500.0],
  ["TopMetal1", 3053.68, 100.0],
  ["TopMetal1", 3053.68, 300.0],
  ["TopMetal1", 3053.68, 500.0],
  ["TopMetal1", 2978.04, 100.0],
  ["TopMetal1", 2978.04, 300.0],
  ["TopMetal1", 2978.04, 500.0],
  ["TopMetal1", 2902.40, 100.0],
  ["TopMetal1", 2902.40, 300.0],
  ["TopMetal1", 2902.40, 500.0],
  ["TopMetal1", 2826.76, 100.0],
  ["TopMetal1", 2826.76, 300.0],
  ["TopMetal1", 2826.76, 500.0],
  ["TopMetal1", 2751.12, 100.0],
  ["TopMetal1", 2751.12, 300.0],
  ["TopMetal1", 2751.12, 500.0],
  ["TopMetal1", 2675.48, 100.0],
  ["TopMetal1", 2675.48, 300.0],
  ["TopMetal1", 2675.48, 500.0],
  ["TopMetal1", 2599.84, 100.0],
  ["TopMetal1", 2599.84, 300.0],
  ["TopMetal1", 2599.84, 500.0],
  ["TopMetal1", 2524.20, 100.0],
  ["TopMetal1", 2524.20, 300.0],
  ["TopMetal1", 2524.20, 500.0],
  ["TopMetal1", 2448.56, 100.0],
  ["TopMetal1", 2448.56, 300.0],
  ["TopMetal1", 2448.56, 500.0],
  ["TopMetal1", 2372.92, 100.0],
  ["TopMetal1", 2372.92, 300.0],
  ["TopMetal1", 2372.92, 500.0],
  ["TopMetal1", 2297.28, 100.0],
  ["TopMetal1", 2297.28, 300.0],
  ["TopMetal1", 2297.28, 500.0],
  ["TopMetal1", 2221.64, 100.0],
  ["TopMetal1", 2221.64, 300.0],
  ["TopMetal1", 2221.64, 500.0],
  ["TopMetal1", 2146.00, 100.0],
  ["TopMetal1", 2146.00, 300.0],
  ["TopMetal1", 2146.00, 500.0],
  ["TopMetal1", 2070.36, 100.0],
  ["TopMetal1", 2070.36, 300.0],
  ["TopMetal1", 2070.36, 500.0],
  ["TopMetal1", 1994.72, 100.0],
  ["TopMetal1", 1994.72, 300.0],
  ["TopMetal1", 1994.72, 500.0],
  ["TopMetal1", 1919.08, 100.0],
  ["TopMetal1", 1919.08, 300.0],
  ["TopMetal1", 1919.08, 500.0],
  ["TopMetal1", 1843.44, 100.0],
  ["TopMetal1", 1843.44, 300.0],
  ["TopMetal1", 1843.44, 500.0],
  ["TopMetal1", 1767.80, 100.0],
  ["TopMetal1", 1767.80, 300.0],
  ["TopMetal1", 1767.80, 500.0],
  ["TopMetal1", 1692.16, 100.0],
  ["TopMetal1", 1692.16, 300.0],
  ["TopMetal1", 1692.16, 500.0],
  ["TopMetal1", 1616.52, 100.0],
  ["TopMetal1", 1616.52, 300.0],
  ["TopMetal1", 1616.52, 500.0],
  ["TopMetal1", 1540.88, 100.0],
  ["TopMetal1", 1540.88, 300.0],
  ["TopMetal1", 1540.88, 500.0],
  ["TopMetal1", 1465.24, 100.0],
  ["TopMetal1", 1465.24, 300.0],
  ["TopMetal1", 1465.24, 500.0],
  ["TopMetal1", 1389.60, 100.0],
  ["TopMetal1", 1389.60, 300.0],
  ["TopMetal1", 1389.60, 500.0],
  ["TopMetal1", 1313.96, 100.0],
  ["TopMetal1", 1313.96, 300.0],
  ["TopMetal1", 1313.96, 500.0],
  ["TopMetal1", 1238.32, 100.0],
  ["TopMetal1", 1238.32, 300.0],
  ["TopMetal1", 1238.32, 500.0],
  ["TopMetal1", 1162.68, 100.0],
  ["TopMetal1", 1162.68, 300.0],
  ["TopMetal1", 1162.68, 500.0],
  ["TopMetal1", 1087.04, 100.0],
  ["TopMetal1", 1087.04, 300.0],
  ["TopMetal1", 1087.04, 500.0],
  ["TopMetal1", 1011.40, 100.0],
  ["TopMetal1", 1011.40, 300.0],
  ["TopMetal1", 1011.40, 500.0],
  ["TopMetal1", 935.76, 100.0],
  ["TopMetal1", 935.76, 300.0],
  ["TopMetal1", 935.76, 500.0],
  ["TopMetal1", 860.12, 100.0],
  ["TopMetal1", 860.12, 300.0],
  ["TopMetal1", 860.12, 500.0],
  ["TopMetal1", 784.48, 100.0],
  ["TopMetal1", 784.48, 300.0],
  ["TopMetal1", 784.48, 500.0],
  ["TopMetal1", 708.84, 100.0],
  ["TopMetal1", 708.84, 300.0],
  ["TopMetal1", 708.84, 500.0],
  ["TopMetal1", 633.20, 100.0],
  ["TopMetal1", 633.20, 300.0],
  ["TopMetal1", 633.20, 500.0],
  ["TopMetal1", 557.56, 100.0],
  ["TopMetal1", 557.56, 300.0],
  ["TopMetal1", 557.56, 500.0],
  ["TopMetal1", 481.92, 100.0],
  ["TopMetal1", 481.92, 300.0],
  ["TopMetal1", 481.92, 500.0],
  ["TopMetal1", 406.28, 100.0],
  ["TopMetal1", 406.28, 300.0],
  ["TopMetal1", 406.28, 500.0],
  ["TopMetal1", 330.64, 100.0],
  ["TopMetal1", 330.64, 300.0],
  ["TopMetal1", 330.64, 500.0],
  ["TopMetal1", 255.00, 100.0],
  ["TopMetal1", 255.00, 300.0],
  ["TopMetal1", 255.00, 500.0],
  ["TopMetal1", 179.36, 100.0],
  ["TopMetal1", 179.36, 300.0],
  ["TopMetal1", 179.36, 500.0],
  ["TopMetal1", 103.72, 100.0],
  ["TopMetal1", 103.72, 300.0],
  ["TopMetal1", 103.72, 500.0],
  ["TopMetal1", 28.08, 100.0],
  ["TopMetal1", 28.08, 300.0],
  ["TopMetal1", 28.08, 500.0],
]
sources.VSS = [
  ["TopMetal1", 3575.16, 100.0],
  ["TopMetal1", 3575.16, 300.0],
  ["TopMetal1", 3575.16, 500.0],
  ["TopMetal1", 3499.52, 100.0],
  ["TopMetal1", 3499.52, 300.0],
  ["TopMetal1", 3499.52, 500.0],
  ["TopMetal1", 3423.88, 100.0],
  ["TopMetal1", 3423.88, 300.0],
  ["TopMetal1", 3423.88, 500.0],
  ["TopMetal1", 3348.24, 100.0],
  ["TopMetal1", 3348.24, 300.0],
  ["TopMetal1", 3348.24, 500.0],
  ["TopMetal1", 3272.60, 100.0],
  ["TopMetal1", 3272.60, 300.0],
  ["TopMetal1", 3272.60, 500.0],
  ["TopMetal1", 3196.96, 100.0],
  ["TopMetal1", 3196.96, 300.0],
  ["TopMetal1", 3196.96, 500.0],
  ["TopMetal1", 3121.32, 100.0],
  ["TopMetal1", 3121.32, 300.0],
  ["TopMetal1", 3121.32, 500.0],
  ["TopMetal1", 3045.68, 100.0],
  ["TopMetal1", 3045.68, 300.0],
  ["TopMetal1", 3045.68, 500.0],
  ["TopMetal1", 2970.04, 100.0],
  ["TopMetal1", 2970.04, 300.0],
  ["TopMetal1", 2970.04, 500.0],
  ["TopMetal1", 2894.40, 100.0],
  ["TopMetal1", 2894.40, 300.0],
  ["TopMetal1", 2894.40, 500.0],
  ["TopMetal1", 2818.76, 100.0],
  ["TopMetal1", 2818.76, 300.0],
  ["TopMetal1", 2818.76, 500.0],
  ["TopMetal1", 2743.12, 100.0],
  ["TopMetal1", 2743.12, 300.0],
  ["TopMetal1", 2743.12, 500.0],
  ["TopMetal1", 2667.48, 100.0],
  ["TopMetal1", 2667.48, 300.0],
  ["TopMetal1", 2667.48, 500.0],
  ["TopMetal1", 2591.84, 100.0],
  ["TopMetal1", 2591.84, 300.0],
  ["TopMetal1", 2591.84, 500.0],
  ["TopMetal1", 2516.20, 100.0],
  ["TopMetal1", 2516.20, 300.0],
  ["TopMetal1", 2516.20, 500.0],
  ["TopMetal1", 2440.56, 100.0],
  ["TopMetal1", 2440.56, 300.0],
  ["TopMetal1", 2440.56, 500.0],
  ["TopMetal1", 2364.92, 100.0],
  ["TopMetal1", 2364.92, 300.0],
  ["TopMetal1", 2364.92, 500.0],
  ["TopMetal1", 2289.28, 100.0],
  ["TopMetal1", 2289.28, 300.0],
  ["TopMetal1", 2289.28, 500.0],
  ["TopMetal1", 2213.64, 100.0],
  ["TopMetal1", 2213.64, 300.0],
  ["TopMetal1", 2213.64, 500.0],
  ["TopMetal1", 2138.00, 100.0],
  ["TopMetal1", 2138.00, 300.0],
  ["TopMetal1", 2138.00, 500.0],
  ["TopMetal1", 2062.36, 100.0],
  ["TopMetal1", 2062.36, 300.0],
  ["TopMetal1", 2062.36, 500.0],
  ["TopMetal1", 1986.72, 100.0],
  ["TopMetal1", 1986.72, 300.0],
  ["TopMetal1", 1986.72, 500.0],
  ["TopMetal1", 1911.08, 100.0],
  ["TopMetal1", 1911.08, 300.0],
  ["TopMetal1", 1911.08, 500.0],
  ["TopMetal1", 1835.44, 100.0],
  ["TopMetal1", 1835.44, 300.0],
  ["TopMetal1", 1835.44, 500.0],
  ["TopMetal1", 1759.80, 100.0],
  ["TopMetal1", 1759.80, 300.0],
  ["TopMetal1", 1759.80, 500.0],
  ["TopMetal1", 1684.16, 100.0],
  ["TopMetal1", 1684.16, 300.0],
  ["TopMetal1", 1684.16, 500.0],
  ["TopMetal1", 1608.52, 100.0],
  ["TopMetal1", 1608.52, 300.0],
  ["TopMetal1", 1608.52, 500.0],
  ["TopMetal1", 1532.88, 100.0],
  ["TopMetal1", 1532.88, 300.0],
  ["TopMetal1", 1532.88, 500.0],
  ["TopMetal1", 1457.24, 100.0],
  ["TopMetal1", 1457.24, 300.0],
  ["TopMetal1", 1457.24, 500.0],
  ["TopMetal1", 1381.60, 100.0],
  ["TopMetal1", 1381.60, 300.0],
  ["TopMetal1", 1381.60, 500.0],
  ["TopMetal1", 1305.96, 100.0],
  ["TopMetal1", 1305.96, 300.0],
  ["TopMetal1", 1305.96, 500.0],
  ["TopMetal1", 1230.32, 100.0],
  ["TopMetal1", 1230.32, 300.0],
  ["TopMetal1", 1230.32, 500.0],
  ["TopMetal1", 1154.68, 100.0],
  ["TopMetal1", 1154.68, 300.0],
  ["TopMetal1", 1154.68, 500.0],
  ["TopMetal1", 1079.04, 100.0],
  ["TopMetal1", 1079.04, 300.0],
  ["TopMetal1", 1079.04, 500.0],
  ["TopMetal1", 1003.40, 100.0],
  ["TopMetal1", 1003.40, 300.0],
  ["TopMetal1", 1003.40, 500.0],
  ["TopMetal1", 927.76, 100.0],
  ["TopMetal1", 927.76, 300.0],
  ["TopMetal1", 927.76, 500.0],
  ["TopMetal1", 852.12, 100.0],
  ["TopMetal1", 852.12, 300.0],
  ["TopMetal1", 852.12, 500.0],
  ["TopMetal1", 776.48, 100.0],
  ["TopMetal1", 776.48, 300.0],
  ["TopMetal1", 776.48, 500.0],
  ["TopMetal1", 700.84, 100.0],
  ["TopMetal1", 700.84, 300.0],
  ["TopMetal1", 700.84, 500.0],
  ["TopMetal1", 625.20, 100.0],
  ["TopMetal1", 625.20, 300.0],
  ["TopMetal1", 625.20, 500.0],
  ["TopMetal1", 549.56, 100.0],
  ["TopMetal1", 549.56, 300.0],
  ["TopMetal1", 549.56, 500.0],
  ["TopMetal1", 473.92, 100.0],
  ["TopMetal1", 473.92, 300.0],
  ["TopMetal1", 473.92, 500.0],
  ["TopMetal1", 398.28, 100.0],
  ["TopMetal1", 398.28, 300.0],
  ["TopMetal1", 398.28, 500.0],
  ["TopMetal1", 322.64, 100.0],
  ["TopMetal1", 322.64, 300.0],
  ["TopMetal1", 322.64, 500.0],
  ["TopMetal1", 247.00, 100.0],
  ["TopMetal1", 247.00, 300.0],
  ["TopMetal1", 247.00, 500.0],
  ["TopMetal1", 171.36, 100.0],
  ["TopMetal1", 171.36, 300.0],
  ["TopMetal1", 171.36, 500.0],
  ["TopMetal1", 95.72, 100.0],
  ["TopMetal1", 95.72, 300.0],
  ["TopMetal1", 95.72, 500.0],
  ["TopMetal1", 20.08, 100.0],
  ["TopMetal1", 20.08, 300.0],
  ["TopMetal1", 20.08, 500.0],
]
