# the speed grade's mode files, which set clk_core to 7.56 ns and the crossing bound to 7.5 ns
set constraints_dir constraints/icecap_l1b_132
