# the pointer table moved 96 um west along the north edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x16_c2_bm_bist"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 96000}] $y
    $inst setPlacementStatus FIRM
  }
}
