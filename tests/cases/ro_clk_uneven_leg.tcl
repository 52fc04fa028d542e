# two delay cells in front of the ro_clk port, which fall about 30 ps later than they rise
set block [ord::get_db_block]
set net [[$block findBTerm ro_clk] getNet]
set driver [driver_of $net]
if {$driver eq ""} {
  error "ro_clk has no driver"
}
set location [[$driver getInst] getLocation]
$driver disconnect
set input [odb::dbNet_create $block uneven_leg_0]
$driver connect $input
foreach step {1 2} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] uneven_leg_delay_$step]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $input
  set output [expr {$step == 2 ? $net : [odb::dbNet_create $block uneven_leg_$step]}]
  [$delay findITerm X] connect $output
  set input $output
}
