source flow/common.tcl
source flow/settings/repair.tcl

# One mode a session: the constraints measure the built tree for port budgets, which the timer
# cannot do for a mode while another one is loaded.
set mode $::env(MODE)
read_db $build/$::env(INPUT).odb
set ::clock_tree_built 1
read_mode $mode
set_wire_estimates
set_dont_use $dont_use
estimate_parasitics -placement

# Slew and capacitance keep a margin for the routed wires, which the estimates read short, and
# long wires are buffered, since their routes detour most.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# Hold delay cells may not take a path's setup slack below the loss that routing brings, or they
# land on a segment that a long path shares with a short one.
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin

# A hold cell lands where the short paths of an endpoint join, which can be the middle of a long
# path too. Setup is then repaired again by sizing and buffering the logic, with the hold cells
# kept, and hold once more for what that sped up.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/$::env(OUTPUT)_placement.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
check_supplies
write_stage $::env(OUTPUT)
