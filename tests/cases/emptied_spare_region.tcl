# the spare groups of trigger matching moved onto the group of the strip's west column
set block [ord::get_db_block]
lassign [[$block findInst spare_column_0_0_0] getLocation] x y
foreach inst [$block getInsts] {
  if {[string match spare_u_trig_* [$inst getName]]} {
    $inst setLocation $x $y
  }
}
