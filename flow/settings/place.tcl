set place_density 0.62
set cell_padding 1
set tie_separation 5.0
set port_buffer sg13g2_buf_4

product_settings place
