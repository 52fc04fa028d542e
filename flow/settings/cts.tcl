# The kit's fanout limit of 8 binds clock buffers too, so leaves are clustered by eight at most.
# A leaf drives eight clock pins within 60 um, about 40 fF, which sg13g2_buf_8 drives with a
# quarter of the internal power and half the input capacitance of sg13g2_buf_16, the builder's
# own choice. sg13g2_buf_4 leaves cut the tree's power by another third but spread clk_core's
# arrivals by 0.67 ns after the tree, against 0.49 ns with sg13g2_buf_8.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set leaf_buffer sg13g2_buf_8
set cluster_size 8
set cluster_diameter 60
set buffer_distance 250
set cell_padding 1

# The OR of the rate switch and the readout test mux fall about 0.11 ns later than they rise at
# the slow corner, which shortens the low phase of ro_clk. A NAND and a NOR with their inputs
# tied rise later than they fall, and one such pair ahead of the port buffer brings the two edges
# back together. Of the pairs tried on the routed databases of releases 2.2, 3.1 and 4.1, a
# NAND of drive 2 ahead of a NOR of drive 1 left the two edges closest at both corners (within
# 17 ps on all three).
set duty_cells {sg13g2_nand2_2 sg13g2_nor2_1}

# A leaf buffer that reaches registers farther than this (um) is moved or copied to them, in
# groups no wider than the diameter.
set leaf_reach 200
set leaf_diameter 150
set leaf_copy sg13g2_buf_8

# SRAMs (patterns of instance names) whose clock pin joins the branch above the leaf next to
# their slice registers, one buffer earlier
set advanced_srams {}

# longest wire (um) left unbuffered at the end of the tree stage, or empty to leave the wires to
# the repair stage
set leg_wire_length {}

product_settings cts
