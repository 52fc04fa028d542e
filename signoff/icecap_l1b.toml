# Release 2.2: the eight-bank block, laid out from the sources.
include = ["signoff/icecap_l1b.limits.toml", "signoff/icecap_l1b.common.toml", "signoff/icecap_l1b.modes.toml", "signoff/icecap_l1b.feed_points.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# The kept write's flag reads the core's answer flag, which is held while the acknowledge is open,
# as pslverr does.
[[crossing]]
scheme = "qualified"
from = ["u_cfg.*"]
to = ["u_apb.write_taken_reg"]
gated_by = ["u_apb.u_ack_sync.*"]
reason = "the answer's error flag is held while the acknowledge is open and taken into write_taken once the synchronized acknowledge toggle changes"

# The project's own checks, each seen to fail on a bad input from tests/cases planted in a copy
# of the build. The commands are the scripts that the make targets run, called directly, so
# that make does not rebuild the copied stages.

[[fault]]
name = "check_floorplan_flipped_bank"
build = "DATABASE=build/flow/4_1_scan.odb CHECK_CASE=tests/cases/flipped_bank.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "checks failed on build/flow/4_1_scan.odb"
needs = ["build/flow/4_1_scan.odb"]

[[fault]]
name = "check_floorplan_emptied_spare_region"
build = "DATABASE=build/flow/4_1_scan.odb CHECK_CASE=tests/cases/emptied_spare_region.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL spare_regions"
needs = ["build/flow/4_1_scan.odb"]

[[fault]]
name = "check_floorplan_open_spare_input"
build = "DATABASE=build/flow/4_1_scan.odb CHECK_CASE=tests/cases/open_spare_input.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL spare_cells"
needs = ["build/flow/4_1_scan.odb"]

[[fault]]
name = "scan_shift_broken_chain"
build = "DATABASE=build/flow/6_final.odb NETLIST=build/flow/6_final.v CHECK_CASE=tests/cases/broken_chain.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/flow/6_final.v --order build/flow/scan_chains.txt"
says = "scan_shift: FAIL"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "scan_shift_closed_clock_gate"
build = "DATABASE=build/flow/6_final.odb NETLIST=build/flow/6_final.v CHECK_CASE=tests/cases/closed_clock_gate.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/flow/6_final.v --order build/flow/scan_chains.txt"
says = "chains do not shift"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "clock_skew_late_sink"
build = "DATABASE=build/flow/6_final.odb CHECK_CASE=tests/cases/clock_skew_late_sink.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "WORK=build/checks/clock_skew_routed SPEF=build/flow/6_final_CORNER.spef scripts/clock_skew.sh build/flow/6_final.odb"
says = "clock_skew: FAIL"
needs = ["build/flow/6_final.odb", "build/flow/6_final_slow.spef", "build/flow/6_final_fast.spef"]

[[fault]]
name = "reset_sim_unset_numbering"
patch = "tests/cases/reset_unset_numbering.patch"
command = "WORK=build/checks/reset_sim_rtl scripts/reset_sim.sh"
says = "reset_sim: FAIL"


[[fault]]
name = "presetn_paths_async_settle"
patch = "tests/cases/presetn_async_settle.patch"
build = "make synth"
command = "scripts/presetn_paths.py build/flow/1_synth.v"
says = "presetn_paths: FAIL"

# hand-off views of release 2.2, kept in views/ by make update-views

[[rebuilt]]
committed = "views/icecap_l1b.lef"
built = "build/flow/views/icecap_l1b.lef"

[[rebuilt]]
committed = "views/icecap_l1b_func_640_slow.lib"
built = "build/flow/views/icecap_l1b_func_640_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b_func_640_fast.lib"
built = "build/flow/views/icecap_l1b_func_640_fast.lib"

[[rebuilt]]
committed = "views/icecap_l1b_func_320_slow.lib"
built = "build/flow/views/icecap_l1b_func_320_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b_func_320_fast.lib"
built = "build/flow/views/icecap_l1b_func_320_fast.lib"
