# Metal1 rails on the rows
set rail_width 0.44

# TopMetal1 straps, which are the block's supply pins: VSS and VDD side by side, a pair about
# every 75 um, with the first and last pair near the core's ends so that the short rows beside the
# bank row reach both nets
set top_width 4.0
set top_spacing 4.0
set top_pitch_target 75.0
set top_edge 8.0

# Metal5 straps over the logic band, tied to the TopMetal1 straps. They run along the rails and lie
# midway between two of them: a strap over a rail stops the rail's via stack to TopMetal1.
set row_height 3.78
set band_width 1.6
set band_pitch [expr {16 * $row_height}]
set band_offset [expr {8.5 * $row_height}]
set band_spacing [expr {7 * $row_height - $band_width}]

# Metal5 straps across the SRAM supply pins. A pair every 20 um puts both nets across the
# 38.8 um high VDD! pins as well as across VDDARRAY! and VSS!.
set macro_width 2.0
set macro_pitch 20.0
set macro_offset 4.0

product_settings pdn
