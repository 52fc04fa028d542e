# ro_clk and ro_k change places on the east edge
set block [ord::get_db_block]
set boxes {}
foreach name {ro_clk ro_k} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name {ro_k ro_clk} shape $boxes {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus PLACED
}
