# The speed grade's sources with the testbench at the chip's clk_core of 8.316 ns, for coverage and
# mutants (make function-l1b_132-chip-clock). At the grade's 7.56 ns two runs of the locked
# testbench fail, so neither check can run there (tb/pending).
include = ["signoff/icecap_l1b_132.limits.toml", "signoff/icecap_l1b.common.toml", "signoff/icecap_l1b_132.modes.toml", "signoff/icecap_l1b.feed_points.toml"]
design = "build/l1b_132/src/design_chip_clock.json"
patience = 4
