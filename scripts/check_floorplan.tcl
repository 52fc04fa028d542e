source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/scan.tcl
source flow/settings/spare.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram/lef/$master.lef
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/4_1_scan.odb"}]
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc judge {name passed detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}
proc micron {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# settings
judge settings [expr {$utilization == 0.52 && $aspect_ratio == 6.0}] \
  "utilization $utilization, aspect ratio $aspect_ratio"
judge routing [expr {$signal_layers eq {Metal2 Metal5}}] "signals on [join $signal_layers -]"

# outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
judge outline [near $ratio $aspect_ratio 0.06] [format "die %.1f x %.1f um, ratio %.3f" [micron [$die dx]] [micron [$die dy]] $ratio]

# Fill cells (type CORE_SPACER, placed in the final stage) hold no logic: they are counted apart,
# so that the utilization read on a final database is that of the placed cells.
set macros {}
set macro_area 0.0
set cell_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  judge utilization 0 "the database holds no floorplan cell area"
} else {
  set start [expr {([$property getValue] + $macro_area) / $core_area}]
  judge utilization [near $start $utilization 0.005] \
    [format "start %.3f, now %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2, %d fill cells left out)" \
      $start [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area $fill_count]
}

# macros by master
set banks {}
set table {}
set fifo {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist {
      regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
    RM_IHPSG13_1P_512x16_c2_bm_bist { lappend table $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend fifo $inst }
  }
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
judge macro_count [expr {$bank_count in {6 8} && [llength $table] == 1 && [llength $fifo] == 1}] \
  "$bank_count banks, [llength $table] table, [llength $fifo] FIFO"

# banks on the south edge, pins north, in index order with the tag channel in the middle
set row_problems {}
set previous {}
foreach bank $banks {
  lassign $bank index inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX"} { lappend row_problems "bank $index is [$inst getOrient]" }
  if {[$box yMin] != [$core yMin]} { lappend row_problems "bank $index is off the south edge" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend row_problems "bank $index is [$inst getPlacementStatus]" }
  if {$previous ne ""} {
    set gap [micron [expr {[$box xMin] - [$previous xMax]}]]
    set wanted [expr {$index == $bank_count / 2 ? [list $tag_channel] : $bank_gaps}]
    if {![llength [lmap size $wanted {if {[near $gap $size 0.01]} {set size} continue}]]} {
      lappend row_problems "gap before bank $index is $gap um"
    }
  }
  set previous $box
}
judge bank_row [expr {![llength $row_problems]}] [expr {[llength $row_problems] ? [join $row_problems {; }] : "MX, south edge, index order, gaps and tag channel"}]

# the table centred on the hub, or table_gap west of the FIFO
set hub [expr {([$core xMin] + [$core xMax]) / 2}]
set box [[lindex $table 0] getBBox]
set fifo_box [[lindex $fifo 0] getBBox]
switch $table_site {
  hub { set placed [expr {abs(([$box xMin] + [$box xMax]) / 2 - $hub) <= $site_width * $dbu}] }
  fifo { set placed [expr {abs([$fifo_box xMin] - [$box xMax] - $table_gap * $dbu) <= $site_width * $dbu}] }
}
judge table [expr {[[lindex $table 0] getOrient] eq "R0" && [$box yMax] == [$core yMax] && $placed}] \
  "[[lindex $table 0] getOrient], north edge, at the $table_site, centre [micron [expr {([$box xMin] + [$box xMax]) / 2}]] um"
set box [[lindex $fifo 0] getBBox]
judge fifo [expr {[[lindex $fifo 0] getOrient] eq "R0" && [$box yMax] == [$core yMax] && [$core xMax] - [$box xMax] < $site_width * $dbu}] \
  "[[lindex $fifo 0] getOrient], north-east corner"

# keep-outs: no row and no cell within a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend intruders "row [$row getName] near [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set c [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$c xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$c xMax] && [$c yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$c yMax]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
judge keepouts [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders]: [lrange $intruders 0 2]" : "no row or cell within $macro_halo um of a macro"}]

# pins on their edges, in the committed order, on their layers
set order [dict create]
set file [open flow/pin_order.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  dict lappend order $edge $pin
}
close $file
set pin_problems {}
set listed 0
dict for {edge pins} $order {
  set last -1
  foreach pin $pins {
    incr listed
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { lappend pin_problems "$pin missing"; continue }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    switch $edge {
      north { set on [expr {[$shape yMax] == [$die yMax]}]; set along $x }
      south { set on [expr {[$shape yMin] == [$die yMin]}]; set along $x }
      east { set on [expr {[$shape xMax] == [$die xMax]}]; set along $y }
      west { set on [expr {[$shape xMin] == [$die xMin]}]; set along $y }
    }
    if {!$on} { lappend pin_problems "$pin off the $edge edge" }
    if {$layer ne [dict get $pin_layer $edge]} { lappend pin_problems "$pin on $layer" }
    if {$along <= $last} { lappend pin_problems "$pin out of order" }
    set last $along
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$signal_pins != $listed} { lappend pin_problems "$signal_pins signal pins, $listed listed" }
judge pins [expr {![llength $pin_problems]}] [expr {[llength $pin_problems] ? "[llength $pin_problems]: [lrange $pin_problems 0 3]" : "$listed pins on their edges in order"}]

# layers: nothing on TopMetal2, supply pins on TopMetal1, signal pins within Metal2 to Metal5
set allowed {Metal2 Metal3 Metal4 Metal5}
set layer_problems {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend layer_problems "[$net getName] on TopMetal2" }
    }
  }
  # The router reaches cell pins on Metal1, so a routed path may start there.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_PATH && $opcode != $odb::dbWireDecoder_SHORT} continue
      set layer [[$decoder getLayer] getName]
      if {$layer ni $allowed && $layer ne "Metal1"} {
        lappend layer_problems "[$net getName] routed on $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $allowed} {
        lappend layer_problems "[$bterm getName] pin on $layer"
      }
    }
  }
}
judge layers [expr {![llength $layer_problems]}] [expr {[llength $layer_problems] ? "[llength $layer_problems]: [lrange $layer_problems 0 3]" : "supply pins on TopMetal1, signals on Metal2 to Metal5, nothing on TopMetal2"}]

# scan flops in place of every flip-flop
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} { lappend plain [$inst getName] }
}
judge scan_flops [expr {![llength $plain]}] [expr {[llength $plain] ? "[llength $plain] plain flip-flops: [lrange $plain 0 2]" : "every flip-flop is a scan flop"}]

# Scan chains, once stitched: each runs from scan_in[k] to scan_out[k] through buffers, delay
# cells, lockup latches and an AND gate with scan_mode, the chains hold every scan flop, and none
# ends on a synchronizer's first stage.
proc from_scan_mode {net} {
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_mode"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc scan_next {net} {
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} { return [list flop $inst] }
      if {$pin eq "D" && [string match sg13g2_dllrq* $master]} { return [list latch $inst] }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend front $output }
      }
      if {$pin eq "A" && [string match sg13g2_and2_* $master] && [from_scan_mode [[$inst findITerm B] getNet]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend front $output }
      }
    }
  }
  return {}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chain_problems {}
set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set step [scan_next $net]
    if {![llength $step]} {
      lappend chain_problems "chain $k stops after $length flops"
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} { lappend chain_problems "chain $k ends at $object" }
      if {[string match *meta_q* $last]} { lappend chain_problems "chain $k ends on $last" }
      break
    }
    if {$kind eq "flop"} {
      incr length
      set last [$object getName]
      set net [[$object findITerm Q] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    if {$length > $scan_flops} {
      lappend chain_problems "chain $k loops"
      break
    }
  }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} { lappend chain_problems "$chained of $scan_flops scan flops in chains" }
if {[llength $lengths] != $chain_count} { lappend chain_problems "[llength $lengths] chains" }
judge chains [expr {![llength $chain_problems]}] [expr {[llength $chain_problems] ? "[llength $chain_problems]: [lrange $chain_problems 0 3]" : "$chain_count chains of [join [lsort -integer -unique $lengths] { or }] flops, every scan flop chained"}]

# Spare cells by kind and region. A unit's region is a circle round the median place of its named
# cells, and a spare belongs to the nearest such centre within reach. Every spare also lies in one
# column of the strip.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tied {iterm} {
  global tie_low tie_high
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc chain_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])
    || ($pin eq "A" && [regexp {^sg13g2_(buf_|dlygate|and2_)} $master])}]
}

set centres [dict create]
dict for {unit count} $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    judge spare_regions 0 "no cell of $unit found"
    continue
  }
  dict set centres $unit [list [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]]
}

set found [dict create]
set used [dict create]
set used_list {}
set spare_problems {}
set spare_area 0.0
set spare_count 0
set column_width [expr {[micron [$core dx]] / $spare_columns}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set name [$master getName]
  set spare_area [expr {$spare_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {$name in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    if {![$inst isDoNotTouch]} { lappend spare_problems "[$inst getName] without dont_touch" }
    continue
  }
  incr spare_count
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  if {!$flop && ![$inst isDoNotTouch]} { lappend spare_problems "[$inst getName] without dont_touch" }

  # A free spare has every input tied and drives nothing but the scan chain. A spare taken by a
  # change in the metal layers has no input left open and drives logic.
  set untied {}
  set open_inputs {}
  set drives {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCE SCD}} {
      if {[$iterm getNet] eq "NULL"} {
        lappend open_inputs $pin
      } elseif {![tied $iterm]} {
        lappend untied $pin
      }
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || ($flop && [chain_load $load])} continue
        lappend drives "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  set taken [expr {[llength $untied] || [llength $drives]}]
  if {[llength $open_inputs]} {
    lappend spare_problems "[$inst getName]/[lindex $open_inputs 0] open"
  } elseif {$taken && ![llength $drives]} {
    lappend spare_problems "[$inst getName] has inputs [join $untied {, }] in use and drives nothing"
  } elseif {[llength $drives] && ![llength $untied]} {
    lappend spare_problems "[$inst getName] drives [lindex $drives 0] with every input tied"
  }

  lassign [centre $inst] x y
  set column [expr {min($spare_columns - 1, int(($x - [micron [$core xMin]]) / $column_width))}]
  dict incr found [list column_$column $name]
  if {$taken} { dict incr used column_$column }
  set nearest ""
  dict for {unit place} $centres {
    set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
    if {$distance <= $spare_reach && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $unit
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    dict incr found [list $nearest $name]
    if {$taken} { dict incr used $nearest }
  }
  if {$taken} {
    set region [expr {$nearest ne "" ? "$nearest, column_$column" : "column_$column"}]
    lappend used_list [format "     used  %-22s %-17s at %7.2f %7.2f um (%s), drives %s" [$inst getName] $name $x $y \
      $region [join $drives {, }]]
  }
}

set regions {}
for {set k 0} {$k < $spare_columns} {incr k} {
  lappend regions column_$k 1
}
set short {}
foreach {region groups} [concat $regions $spare_units] {
  set counts {}
  set missing 0
  dict for {kind per_group} $spare_kinds {
    set planned [expr {$groups * $per_group}]
    set count [expr {[dict exists $found [list $region $kind]] ? [dict get $found [list $region $kind]] : 0}]
    if {$count < $planned} { incr missing [expr {$planned - $count}] }
    lappend counts "[string map {sg13g2_ {}} $kind] $count"
  }
  set taken [expr {[dict exists $used $region] ? [dict get $used $region] : 0}]
  set total [tcl::mathop::+ 0 {*}[lmap kind [dict keys $spare_kinds] {expr {[dict exists $found [list $region $kind]] ? [dict get $found [list $region $kind]] : 0}}]]
  puts [format "     spare %-12s planned %d, found %s; used %d, left %d" $region $groups [join $counts {, }] $taken [expr {$total - $taken}]]
  if {$missing} { lappend short "$region $missing short" }
}
if {[llength $used_list]} { puts [join $used_list \n] }
set planned_count [expr {($spare_columns + [tcl::mathop::+ {*}[dict values $spare_units]]) * [tcl::mathop::+ {*}[dict values $spare_kinds]]}]
judge spare_cells [expr {$spare_count == $planned_count && ![llength $spare_problems]}] \
  [expr {[llength $spare_problems] ? "[llength $spare_problems]: [lrange $spare_problems 0 2]" \
    : $spare_count != $planned_count ? "$spare_count of $planned_count planned" \
    : [format "%d of %d planned, %d used, the others with inputs tied and outputs free, %.0f um2 with their tie cells" \
      $spare_count $planned_count [llength $used_list] $spare_area]}]
judge spare_regions [expr {![llength $short]}] \
  [expr {[llength $short] ? "fewer than planned in [join $short {, }]" : "[expr {[llength [concat $regions $spare_units]] / 2}] regions at least as planned"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
