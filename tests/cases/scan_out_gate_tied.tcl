# the scan_out gate of chain 3 held by a tie cell instead of scan_mode
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_3]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_out_gate_tie_3]
set net [odb::dbNet_create $block scan_out_gate_tie_net_3]
[$tie findITerm L_HI] connect $net
[$gate findITerm B] disconnect
[$gate findITerm B] connect $net
