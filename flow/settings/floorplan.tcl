# outline and core
set utilization 0.52
set aspect_ratio 6.0

# The outline was frozen at RTL freeze, when 52% of the first synthesis gave a core of 7,465 sites
# by 153 rows (3,583.2 x 578.34 um). Later syntheses keep it, since the die is the chip's, so the
# starting utilization follows the cell area instead.
set core_sites 7465
set core_rows 153
set core_margin_x 10.08
set core_margin_y 11.34
set row_height 3.78
set site_width 0.48

# tracks on Metal1 to Metal5, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# bank row along the south edge
set bank_gaps {10.0 5.0}
set tag_channel 40.0
set macro_halo 10.0
set row_min_width 30.0

# pointer table at the hub (hub), or west of the FIFO (fifo) this far (um) from it
set table_site hub
set table_gap 20.0

# pins
set pin_layer [dict create north Metal4 south Metal4 east Metal3 west Metal3]
set pin_pitch [dict create north 1.92 south 3.84 east 5.04 west 5.04]
set pin_clearance 10.0

set signal_layers {Metal2 Metal5}

product_settings floorplan
