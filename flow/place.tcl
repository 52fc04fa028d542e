source flow/common.tcl
source flow/settings/place.tcl

read_db $build/3_pdn.odb
set block [ord::get_db_block]
read_mode func_640
set_wire_estimates
set_dont_use $dont_use

# one tie cell per load, placed next to it
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$cell/$port] 0]
}

# A buffer at every port. buffer_ports leaves out the inputs under case analysis.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
repair_design

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/placement.rpt

global_connect
check_supplies

write_stage 4_place
write_def $build/4_place.def
