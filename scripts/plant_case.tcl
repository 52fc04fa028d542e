# A bad input from tests/cases planted in a built database, written back in place, for the
# faults of the sign-off configuration. NETLIST also writes the database's netlist as the final
# stage does.
source flow/settings/common.tcl
source flow/settings/final.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram/lef/$master.lef
}
read_db $::env(DATABASE)
source $::env(CHECK_CASE)
puts "plant_case: $::env(CHECK_CASE) in $::env(DATABASE)"

write_db $::env(DATABASE).part
file rename -force $::env(DATABASE).part $::env(DATABASE)
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells $fill_cells $::env(NETLIST).part
  file rename -force $::env(NETLIST).part $::env(NETLIST)
}
