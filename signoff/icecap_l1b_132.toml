# Release 4.1: ICECAP-L1B-132, the 132 MHz speed grade of the eight-bank block, built from the
# sources with the changes in l1b_132/ (make PRODUCT=l1b_132), on the eight-bank block's outline,
# pins and macros, with clk_core at 7.56 ns and its own limits.
include = ["signoff/icecap_l1b_132.limits.toml", "signoff/icecap_l1b.common.toml", "signoff/icecap_l1b_132.modes.toml", "signoff/icecap_l1b.feed_points.toml"]
design = "build/l1b_132/src/design.json"
patience = 4

[files]
synth = "build/l1b_132/flow/1_synth.v"
odb = "build/l1b_132/flow/6_final.odb"
gds = "build/l1b_132/flow/6_final.gds"

# A drop-in replacement for the eight-bank block: the same ports, pins, pin order and outline.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade takes the eight-bank block's place on the chip"

# The kept write's flag reads the core's answer flag, which is held while the acknowledge is open,
# as pslverr does.
[[crossing]]
scheme = "qualified"
from = ["u_cfg.*"]
to = ["u_apb.write_taken_reg"]
gated_by = ["u_apb.u_ack_sync.*"]
reason = "the answer's error flag is held while the acknowledge is open and taken into write_taken once the synchronized acknowledge toggle changes"

# The project's own checks, each seen to fail on a bad input from tests/cases planted in a copy
# of the grade's build, as for the eight-bank block.

[[fault]]
name = "check_floorplan_flipped_bank"
build = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/4_1_scan.odb CHECK_CASE=tests/cases/flipped_bank.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/4_1_scan.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "checks failed on build/l1b_132/flow/4_1_scan.odb"
needs = ["build/l1b_132/flow/4_1_scan.odb"]

[[fault]]
name = "check_floorplan_emptied_spare_region"
build = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/4_1_scan.odb CHECK_CASE=tests/cases/emptied_spare_region.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/4_1_scan.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL spare_regions"
needs = ["build/l1b_132/flow/4_1_scan.odb"]

[[fault]]
name = "scan_shift_broken_chain"
build = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/6_final.odb NETLIST=build/l1b_132/flow/6_final.v CHECK_CASE=tests/cases/broken_chain.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/l1b_132/flow/6_final.v --order build/l1b_132/flow/scan_chains.txt"
says = "scan_shift: FAIL"
needs = ["build/l1b_132/flow/6_final.odb", "build/l1b_132/flow/6_final.v", "build/l1b_132/flow/scan_chains.txt"]

[[fault]]
name = "scan_shift_closed_clock_gate"
build = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/6_final.odb NETLIST=build/l1b_132/flow/6_final.v CHECK_CASE=tests/cases/closed_clock_gate.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/l1b_132/flow/6_final.v --order build/l1b_132/flow/scan_chains.txt"
says = "chains do not shift"
needs = ["build/l1b_132/flow/6_final.odb", "build/l1b_132/flow/6_final.v", "build/l1b_132/flow/scan_chains.txt"]

[[fault]]
name = "clock_skew_late_sink"
build = "PRODUCT=l1b_132 DATABASE=build/l1b_132/flow/6_final.odb CHECK_CASE=tests/cases/clock_skew_late_sink.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b_132 WORK=build/checks/l1b_132/clock_skew_routed SPEF=build/l1b_132/flow/6_final_CORNER.spef scripts/clock_skew.sh build/l1b_132/flow/6_final.odb"
says = "clock_skew: FAIL"
needs = ["build/l1b_132/flow/6_final.odb", "build/l1b_132/flow/6_final_slow.spef", "build/l1b_132/flow/6_final_fast.spef"]

[[fault]]
name = "reset_sim_unset_numbering"
patch = "tests/cases/reset_unset_numbering.patch"
build = "make l1b_132-sources"
command = "WORK=build/checks/l1b_132/reset_sim_rtl DESIGN=build/l1b_132/src/design.json scripts/reset_sim.sh"
says = "reset_sim: FAIL"

# hand-off views of release 4.1, with the cell name icecap_l1b, kept in views/icecap_l1b_132/ by
# make PRODUCT=l1b_132 update-views

[[rebuilt]]
committed = "views/icecap_l1b_132/icecap_l1b.lef"
built = "build/l1b_132/flow/views/icecap_l1b.lef"

[[rebuilt]]
committed = "views/icecap_l1b_132/icecap_l1b_func_640_slow.lib"
built = "build/l1b_132/flow/views/icecap_l1b_func_640_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b_132/icecap_l1b_func_640_fast.lib"
built = "build/l1b_132/flow/views/icecap_l1b_func_640_fast.lib"

[[rebuilt]]
committed = "views/icecap_l1b_132/icecap_l1b_func_320_slow.lib"
built = "build/l1b_132/flow/views/icecap_l1b_func_320_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b_132/icecap_l1b_func_320_fast.lib"
built = "build/l1b_132/flow/views/icecap_l1b_func_320_fast.lib"
