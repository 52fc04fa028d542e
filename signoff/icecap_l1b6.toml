# Release 3.1: ICECAP-L1B6, the six-bank derivative, built from the sources with the
# patches in l1b6/ (make PRODUCT=l1b6), on its own outline and with its own limits.
include = ["signoff/icecap_l1b6.limits.toml", "signoff/icecap_l1b.common.toml", "signoff/icecap_l1b.modes.toml", "signoff/icecap_l1b6.feed_points.toml"]
design = "build/l1b6/src/design.json"
patience = 4

[files]
synth = "build/l1b6/flow/1_synth.v"
odb = "build/l1b6/flow/6_final.odb"
gds = "build/l1b6/flow/6_final.gds"

# The kept write's flag reads the core's answer flag, which is held while the acknowledge is open,
# as pslverr does.
[[crossing]]
scheme = "qualified"
from = ["u_cfg.*"]
to = ["u_apb.write_taken_reg"]
gated_by = ["u_apb.u_ack_sync.*"]
reason = "the answer's error flag is held while the acknowledge is open and taken into write_taken once the synchronized acknowledge toggle changes"

# The project's own checks, each seen to fail on a bad input from tests/cases planted in a copy
# of the derivative's build, as for the eight-bank block.

[[fault]]
name = "check_floorplan_flipped_bank"
build = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/4_1_scan.odb CHECK_CASE=tests/cases/flipped_bank.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/4_1_scan.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "checks failed on build/l1b6/flow/4_1_scan.odb"
needs = ["build/l1b6/flow/4_1_scan.odb"]

[[fault]]
name = "check_floorplan_table_moved"
build = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/4_1_scan.odb CHECK_CASE=tests/cases/table_moved.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/4_1_scan.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL table"
needs = ["build/l1b6/flow/4_1_scan.odb"]

[[fault]]
name = "check_floorplan_emptied_spare_region"
build = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/4_1_scan.odb CHECK_CASE=tests/cases/emptied_spare_region.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/4_1_scan.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL spare_regions"
needs = ["build/l1b6/flow/4_1_scan.odb"]

[[fault]]
name = "scan_shift_broken_chain"
build = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/6_final.odb NETLIST=build/l1b6/flow/6_final.v CHECK_CASE=tests/cases/broken_chain.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/l1b6/flow/6_final.v --order build/l1b6/flow/scan_chains.txt --top icecap_l1b6"
says = "scan_shift: FAIL"
needs = ["build/l1b6/flow/6_final.odb", "build/l1b6/flow/6_final.v", "build/l1b6/flow/scan_chains.txt"]

[[fault]]
name = "scan_shift_closed_clock_gate"
build = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/6_final.odb NETLIST=build/l1b6/flow/6_final.v CHECK_CASE=tests/cases/closed_clock_gate.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/l1b6/flow/6_final.v --order build/l1b6/flow/scan_chains.txt --top icecap_l1b6"
says = "chains do not shift"
needs = ["build/l1b6/flow/6_final.odb", "build/l1b6/flow/6_final.v", "build/l1b6/flow/scan_chains.txt"]

[[fault]]
name = "clock_skew_late_sink"
build = "PRODUCT=l1b6 DATABASE=build/l1b6/flow/6_final.odb CHECK_CASE=tests/cases/clock_skew_late_sink.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "PRODUCT=l1b6 WORK=build/checks/l1b6/clock_skew_routed SPEF=build/l1b6/flow/6_final_CORNER.spef scripts/clock_skew.sh build/l1b6/flow/6_final.odb"
says = "clock_skew: FAIL"
needs = ["build/l1b6/flow/6_final.odb", "build/l1b6/flow/6_final_slow.spef", "build/l1b6/flow/6_final_fast.spef"]

[[fault]]
name = "reset_sim_unset_numbering"
patch = "tests/cases/reset_unset_numbering.patch"
build = "make l1b6-sources"
command = "WORK=build/checks/l1b6/reset_sim_rtl DESIGN=build/l1b6/src/design.json scripts/reset_sim.sh"
says = "reset_sim: FAIL"

# hand-off views of release 3.1, kept in views/icecap_l1b6/ by make PRODUCT=l1b6 update-views

[[rebuilt]]
committed = "views/icecap_l1b6/icecap_l1b6.lef"
built = "build/l1b6/flow/views/icecap_l1b6.lef"

[[rebuilt]]
committed = "views/icecap_l1b6/icecap_l1b6_func_640_slow.lib"
built = "build/l1b6/flow/views/icecap_l1b6_func_640_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b6/icecap_l1b6_func_640_fast.lib"
built = "build/l1b6/flow/views/icecap_l1b6_func_640_fast.lib"

[[rebuilt]]
committed = "views/icecap_l1b6/icecap_l1b6_func_320_slow.lib"
built = "build/l1b6/flow/views/icecap_l1b6_func_320_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b6/icecap_l1b6_func_320_fast.lib"
built = "build/l1b6/flow/views/icecap_l1b6_func_320_fast.lib"
