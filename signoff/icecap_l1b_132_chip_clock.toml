# The speed grade's sources with the testbench, coverage and mutants at the chip's clk_core of
# 8.316 ns (make function-l1b_132-chip-clock), beside the same checks at the grade's 7.56 ns.
include = ["signoff/icecap_l1b_132.limits.toml", "signoff/icecap_l1b.common.toml", "signoff/icecap_l1b_132.modes.toml", "signoff/icecap_l1b.feed_points.toml"]
design = "build/l1b_132/src/design_chip_clock.json"
patience = 4
