# Release 1.0 closed with +0.379 ns of setup slack at slow, and later releases keep at least that.
# The repair runs whenever the routed slack is under this margin.
set setup_margin 0.45

# Sign-off's own extraction read one scan_in hold path 0.043 ns worse than the flow's parasitics,
# so the ECO keeps more than that in hand.
set hold_margin 0.08

# Sign-off counts the antenna diodes of a net into its load, and the repair does not.
set cap_margin 10

# Drivers of nets above this share of a slew or capacitance limit at slow are sized up, and a
# delay cell over a limit gets this buffer beside it.
set electrical_fraction 0.9
set drive_buffer sg13g2_buf_4

product_settings eco
