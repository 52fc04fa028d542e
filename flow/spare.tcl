source flow/common.tcl
source flow/settings/spare.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

# the net that a tree's test mux drives
proc root_net {tree} {
  global block tree_roots
  dict for {name root} $tree_roots {
    if {$root ne $tree} continue
    return [[driver_of_inst [$block findInst $name]] getNet]
  }
  error "no test mux for tree $tree"
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# middle of the logic band between the macros south and north of a point of the strip
proc band_middle {x} {
  global block core
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set low [$core yMin]
  set high [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {[$box yMax] <= $middle} {
      set low [expr {max($low, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  return [expr {($low + $high) / 2}]
}

# scan flops share one enable until the chains are stitched
set scan_enable ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "no scan flop with a scan enable found"
}

# group places: the columns of the strip, then the units
set places {}
set column_width [expr {[$core dx] / double($spare_columns)}]
for {set k 0} {$k < $spare_columns} {incr k} {
  set x [expr {round([$core xMin] + ($k + 0.5) * $column_width)}]
  lappend places [list column_$k 0 $x [band_middle $x] $spare_tree]
}
dict for {unit count} $spare_units {
  set xs {}
  set ys {}
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict incr trees [tree_of [$inst findITerm CLK]]
    }
  }
  if {![llength $xs] || ![dict size $trees]} {
    error "no placed flops of $unit found"
  }
  set tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $trees] 0]
  set centre_x [median $xs]
  set centre_y [median $ys]
  for {set group 0} {$group < $count} {incr group} {
    set x [expr {round($centre_x + ($group - ($count - 1) / 2.0) * $spare_spacing * $dbu)}]
    lappend places [list $unit $group $x $centre_y $tree]
  }
}

# Each group is laid out in one row at its place and left to the legalizer. Inputs go to tie
# cells of their own group. A flop's reset is tied inactive, its data low, and its scan pins
# join the other scan flops, so that the scan stage stitches it into a chain.
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set spares {}
set ties {}
foreach place $places {
  lassign $place region group x y tree
  set prefix spare_${region}_$group
  set masters {}
  dict for {master count} $spare_kinds {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters [[ord::get_db] findMaster $master]
    }
  }
  set width [tcl::mathop::+ {*}[lmap master $masters {$master getWidth}]]
  set left [expr {$x - $width / 2}]

  set tie_count 0
  set tie_loads $spare_tie_fanout
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
    lappend spares $inst

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      switch $pin {
        CLK { $iterm connect [root_net $tree] }
        SCE { $iterm connect $scan_enable }
        SCD continue
        RESET_B {
          set tie [odb::dbInst_create $block $tie_high_master ${prefix}_tie_high_$index]
          $tie setLocation $left $y
          $tie setPlacementStatus PLACED
          lappend ties $tie
          set net [new_net ${prefix}_high_$index]
          [$tie findITerm [lindex $tie_high 1]] connect $net
          $iterm connect $net
        }
        default {
          if {$tie_loads >= $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_low_master ${prefix}_tie_low_$tie_count]
            $tie setLocation $left $y
            $tie setPlacementStatus PLACED
            lappend ties $tie
            set low_net [new_net ${prefix}_low_$tie_count]
            [$tie findITerm [lindex $tie_low 1]] connect $low_net
            incr tie_count
            set tie_loads 0
          }
          $iterm connect $low_net
          incr tie_loads
        }
      }
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      set output [new_net ${prefix}_q_$index]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
    }
    incr index
  }
  puts [format "spare: %-12s group %d at %.1f, %.1f um, %d cells, %d tie cells, flops on tree %s" \
    $region $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $masters] $tie_count $tree]
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose -report_file_name $build/reports/spare_placement.rpt

global_connect
check_supplies

# Repair may neither remove nor resize a gate or tie cell. Flops stay free, because the tree
# builder and the scan stage connect their clock and scan pins.
set kept {}
foreach inst [concat $spares $ties] {
  if {[$inst findITerm SCD] eq "NULL"} { lappend kept [$inst getName] }
}
set_dont_touch [get_cells $kept]

set kinds [dict create]
set area 0.0
foreach inst [concat $spares $ties] {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
dict for {master count} $kinds {
  puts [format "spare: %-18s %4d" $master $count]
}
puts [format "spare: %d groups, %d cells and %d tie cells, %.0f um2" [llength $places] [llength $spares] [llength $ties] $area]

write_stage 4_0_spare
