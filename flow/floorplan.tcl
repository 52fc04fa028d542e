source flow/common.tcl
source flow/settings/floorplan.tcl

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

# ABC's buffers carry generated names, unlike the cells that the RTL instantiates.
set abc_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {^_\d+_$} [$inst getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

proc micron {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $start_utilization]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}
proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# banks in index order from west to east, pins facing north
set banks {}
foreach inst [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "bank [$inst getName] has no slice index"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
set bank_width [micron [[[lindex $banks 0 1] getMaster] getWidth]]
foreach gap $bank_gaps {
  set row_length [expr {$bank_count * $bank_width + ($bank_count - 2) * $gap + $tag_channel}]
  if {$row_length <= $core_width} break
}
if {$row_length > $core_width} {
  error "the bank row ($row_length um) is longer than the core ($core_width um)"
}
set hub [snap [expr {($core_left + $core_right) / 2.0}] $site_width]
set x [snap [expr {$hub - $tag_channel / 2.0 - ($bank_count / 2) * $bank_width - ($bank_count / 2 - 1) * $gap}] $site_width]
foreach bank $banks {
  lassign $bank index inst
  place_fixed $inst $x $core_bottom MX
  set x [expr {$x + $bank_width + ($index == $bank_count / 2 - 1 ? $tag_channel : $gap)}]
}
puts [format "floorplan: %d banks, %.1f um gaps, row %.1f um" $bank_count $gap $row_length]

# Pointer table on the north edge at the hub, or west of the FIFO, which fills the north-east
# corner. Both face their pins south.
set table [lindex [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist] 0]
set table_width [micron [[$table getMaster] getWidth]]
set fifo [lindex [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set fifo_left [expr {floor(($core_right - [micron [[$fifo getMaster] getWidth]]) / $site_width) * $site_width}]
switch $table_site {
  hub { set table_left [snap [expr {$hub - $table_width / 2.0}] $site_width] }
  fifo { set table_left [snap [expr {$fifo_left - $table_gap - $table_width}] $site_width] }
}
place_fixed $table $table_left [expr {$core_top - [micron [[$table getMaster] getHeight]]}] R0
set fifo_bottom [expr {$core_top - [micron [[$fifo getMaster] getHeight]]}]
place_fixed $fifo $fifo_left $fifo_bottom R0

# Rows are cut within the halo of every macro. The rows left in the tag channel are narrower than
# the minimum and go too, so the channel carries wires only.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# macros inside the core and apart from each other
set macros [lmap bank $banks {lindex $bank 1}]
lappend macros $table $fifo
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# pins from the committed order
set order [dict create]
set file [open flow/pin_order.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  dict lappend order $edge $pin
}
close $file
set die_top [expr {$core_top + $core_margin_y}]
set first [dict create]
set north_span [expr {([llength [dict get $order north]] - 1) * [dict get $pin_pitch north]}]
switch $table_site {
  hub { dict set first north [expr {$table_left - $pin_clearance - $north_span}] }
  fifo { dict set first north [expr {$hub - $north_span / 2.0}] }
}
dict set first south [expr {$hub - ([llength [dict get $order south]] - 1) * [dict get $pin_pitch south] / 2.0}]
dict set first east [expr {$fifo_bottom - $macro_halo - [llength [dict get $order east]] * [dict get $pin_pitch east]}]
dict set first west [expr {($core_bottom + $core_top - ([llength [dict get $order west]] - 1) * [dict get $pin_pitch west]) / 2.0}]
dict for {edge pins} $order {
  set layer [dict get $pin_layer $edge]
  set step [dict get $pin_pitch $edge]
  set along [dict get $first $edge]
  foreach pin $pins {
    switch $edge {
      north { set location [list [snap $along $track_pitch_x] $die_top] }
      south { set location [list [snap $along $track_pitch_x] 0] }
      east { set location [list $die_width [snap $along $track_pitch_y]] }
      west { set location [list 0 [snap $along $track_pitch_y]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary -placed_status
    set along [expr {$along + $step}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not in flow/pin_order.txt"
  }
}

# scan flops before the grid, which scan_replace does not survive
scan_replace

# Until the chains are stitched, scan_en enables every scan flop and each one shifts its own state.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} continue
  $enable connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
write_stage 2_floorplan
