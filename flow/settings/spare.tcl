# cells of one spare group, with their count
set spare_kinds {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 1
}

# one group in each column of the strip, in the middle of the logic band
set spare_columns 8

# Extra groups at the units that a later change is most likely to touch, centred on the median
# position of the unit's named cells and this far apart (um) along the strip.
set spare_units {
  u_cfg 2
  u_apb 2
  u_trig 3
  u_builder 3
}
set spare_spacing 30.0

# a group belongs to the nearest unit centre within this distance (um)
set spare_reach 80.0

# inputs on one tie cell at most
set spare_tie_fanout 8

# flops of a column group take the core clock, those of a unit the clock of most of its flops
set spare_tree core

set cell_padding 1

product_settings spare
