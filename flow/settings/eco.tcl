set setup_margin 0.02
set hold_margin 0.03

# Sign-off counts the antenna diodes of a net into its load, and the repair does not.
set cap_margin 10

# Drivers of nets above this share of a slew or capacitance limit at slow are sized up.
set electrical_fraction 0.9
