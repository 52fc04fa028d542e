# The 1.6 mm leg from scan_clk to the core test mux was buffered only by the repair stage, which
# took 0.6 ns off the core tree in shift after the legs had been balanced and left 0.73 ns of
# scan_clk skew at slow on the routed database. It is buffered at the repair stage's wire limit
# before the legs are balanced.
set leg_wire_length 500

# Here the NAND and NOR pair overcorrects: on the first routed derivative the high phase of ro_clk
# at its pin was 6.176 ns at slow, the rise 62 ps later than the fall. With the pair's cells
# swapped on that routed database, an inverter ahead of a NOR gave the narrowest phases, 6.221 ns
# at slow and 6.224 ns at fast.
set duty_cells {sg13g2_inv_1 sg13g2_nor2_1}
