set cell_padding 1
set setup_margin 0.6
set electrical_margin 20
set max_wire_length 500

# Hold is repaired with margin, since the estimates of placement read some paths shorter than
# the extraction does. Routing took up to 1.4 ns from paths that placement estimates had met.
set hold_margin 0.10
set hold_setup_margin 0.4

product_settings repair
