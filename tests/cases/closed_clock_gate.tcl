# the clock gate of trigger queue entry 5 with its test enable tied low, so its registers do not
# shift although every chain is still stitched
set block [ord::get_db_block]
set gate NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_trig.g_entry[5].u_gate.u_cell}} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  error "u_trig.g_entry\[5\].u_gate.u_cell not found"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] closed_gate_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block closed_gate_tie_net]
[$tie findITerm L_LO] connect $net
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $net
