set signal_layers {Metal2 Metal5}

# Metal2 carries the pin access of every cell and Metal3 the SRAM pin escapes, so the global
# router leaves part of them to the detailed router. With 0.65 and 0.5 the hub around the
# pointer table overflowed.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set congestion_iterations 100

set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30

# Plain fill cells only, since the decap cells break Metal1 spacing beside some neighbours.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_padding 1

product_settings route
