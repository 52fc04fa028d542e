source flow/common.tcl
source flow/settings/route.tcl

read_db $build/4_5_repair.odb
set ::clock_tree_built 1
read_mode func_640
set_wire_estimates
set_dont_use $dont_use

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# diodes where a long wire reaches a gate, then the changed nets again
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/global_route_antennas.rpt
check_placement -verbose -report_file_name $build/reports/global_route_placement.rpt
global_connect
check_supplies

write_stage 5_1_grt
