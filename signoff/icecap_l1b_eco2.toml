# Release 2.1: ECO 2 (an answered APB write keeps its answer through a core reset) on the routed
# database of release 2.0, in the metal layers only, with the same locked limits and settings as
# release 2.0.
include = ["signoff/icecap_l1b.limits.toml", "signoff/icecap_l1b.common.toml", "signoff/icecap_l1b.modes.toml", "signoff/icecap_l1b.feed_points.toml"]
design = "build/eco2/src/design.json"
patience = 4

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "build/eco2/flow/6_final.odb"
gds = "build/eco2/flow/6_final.gds"

# The change is wired from spare cells of release 2.0 and routed on Metal2 and Metal3 with Via1
# and Via2 (flow/settings/eco2.tcl), so the base layers and every mask from Via3 up stay as
# release 2.0 drew them.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a change in the metal layers after tape-out, on release 2.0's masks"

# The kept write's flag reads the core's answer flag, which is held while the acknowledge is open,
# as pslverr does.
[[crossing]]
scheme = "qualified"
from = ["u_cfg.*"]
to = ["spare_u_apb_0_13"]
gated_by = ["u_apb.u_ack_sync.*"]
reason = "the answer's error flag is held while the acknowledge is open and taken into write_taken once the synchronized acknowledge toggle changes"

# Targets of the ECO, beside every limit of release 2.0.
#
# No cell is added, removed, moved or resized: the change uses nine spare cells where they stand,
# and a hold miss would be mended with a spare buffer or a wire.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted: the eight nets that the change creates, the ten whose pins it changes (the five
# tie nets of the spare group among them) and the five whose loads it moves, 23 in all. The
# bound is that count.
[[goal]]
figure = "nets_rerouted"
max = 23

# Timing as in release 2.0: no setup or hold miss in any mode at any corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# The project's own checks on the ECO's database, each seen to fail on a bad input planted in a
# copy of it, as in release 2.0's configuration. The floorplan check reads the final database,
# since the ECO has no scan-stage database of its own.

[[fault]]
name = "check_floorplan_flipped_bank"
build = "DATABASE=build/eco2/flow/6_final.odb CHECK_CASE=tests/cases/flipped_bank.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "DATABASE=build/eco2/flow/6_final.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "checks failed on build/eco2/flow/6_final.odb"
needs = ["build/eco2/flow/6_final.odb"]

[[fault]]
name = "check_floorplan_emptied_spare_region"
build = "DATABASE=build/eco2/flow/6_final.odb CHECK_CASE=tests/cases/emptied_spare_region.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "DATABASE=build/eco2/flow/6_final.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL spare_regions"
needs = ["build/eco2/flow/6_final.odb"]

[[fault]]
name = "check_floorplan_open_spare_input"
build = "DATABASE=build/eco2/flow/6_final.odb CHECK_CASE=tests/cases/open_spare_input.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "DATABASE=build/eco2/flow/6_final.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL spare_cells"
needs = ["build/eco2/flow/6_final.odb"]

[[fault]]
name = "scan_shift_broken_chain"
build = "DATABASE=build/eco2/flow/6_final.odb NETLIST=build/eco2/flow/6_final.v CHECK_CASE=tests/cases/broken_chain.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/eco2/flow/6_final.v --order build/eco2/flow/scan_chains.txt"
says = "scan_shift: FAIL"
needs = ["build/eco2/flow/6_final.odb", "build/eco2/flow/6_final.v", "build/eco2/flow/scan_chains.txt"]

[[fault]]
name = "scan_shift_closed_clock_gate"
build = "DATABASE=build/eco2/flow/6_final.odb NETLIST=build/eco2/flow/6_final.v CHECK_CASE=tests/cases/closed_clock_gate.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "scripts/scan_shift.py build/eco2/flow/6_final.v --order build/eco2/flow/scan_chains.txt"
says = "chains do not shift"
needs = ["build/eco2/flow/6_final.odb", "build/eco2/flow/6_final.v", "build/eco2/flow/scan_chains.txt"]

[[fault]]
name = "clock_skew_late_sink"
build = "DATABASE=build/eco2/flow/6_final.odb CHECK_CASE=tests/cases/clock_skew_late_sink.tcl openroad -no_splash -exit scripts/plant_case.tcl"
command = "WORK=build/checks/eco2/clock_skew_routed SPEF=build/eco2/flow/6_final_CORNER.spef scripts/clock_skew.sh build/eco2/flow/6_final.odb"
says = "clock_skew: FAIL"
needs = ["build/eco2/flow/6_final.odb", "build/eco2/flow/6_final_slow.spef", "build/eco2/flow/6_final_fast.spef"]

[[fault]]
name = "reset_sim_unset_numbering"
patch = "tests/cases/reset_unset_numbering.patch"
build = "make eco-sources"
command = "WORK=build/checks/eco2/reset_sim_rtl DESIGN=build/eco2/src/design.json scripts/reset_sim.sh"
says = "reset_sim: FAIL"

# hand-off views of release 2.1, kept in views/ by make ECO=eco2 update-views

[[rebuilt]]
committed = "views/icecap_l1b.lef"
built = "build/eco2/flow/views/icecap_l1b.lef"

[[rebuilt]]
committed = "views/icecap_l1b_func_640_slow.lib"
built = "build/eco2/flow/views/icecap_l1b_func_640_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b_func_640_fast.lib"
built = "build/eco2/flow/views/icecap_l1b_func_640_fast.lib"

[[rebuilt]]
committed = "views/icecap_l1b_func_320_slow.lib"
built = "build/eco2/flow/views/icecap_l1b_func_320_slow.lib"

[[rebuilt]]
committed = "views/icecap_l1b_func_320_fast.lib"
built = "build/eco2/flow/views/icecap_l1b_func_320_fast.lib"
