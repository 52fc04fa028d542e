source flow/common.tcl
source flow/settings/cts.tcl

read_db $build/4_1_scan.odb
read_mode func_640
set_wire_estimates
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder takes a net that already feeds a buffer for a built tree, so the ro_clk port
# buffer is taken off the readout root and joined to a leaf of the readout tree afterwards.
set port_buffer [[lindex [[[$block findBTerm ro_clk] getNet] getITerms] 0] getInst]
[$port_buffer findITerm A] disconnect

# The tree builder gives macros a tree of their own, balanced coarsely against the registers. The
# SRAM clock pins are taken off and later joined to the leaf next to their slice registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets

# The builder leaves up to 32 loads on the root buffer of some gated trees. Such a net is split
# into groups by position, each behind a copy of its driver.
set copies 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [driver_of $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver eq "" || [llength $loads] <= $cluster_size} continue
  set master [[$driver getInst] getMaster]
  set groups [expr {int(ceil([llength $loads] / double($cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    set copy [odb::dbInst_create $block $master clock_split_$copies]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_split_out_$copies]
    $output setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $output
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
    incr copies
  }
}
puts "cts: $copies buffers added under clock nets over the fanout limit"

# The builder clusters the sinks of a tree only above about 200 of them. The small gated trees of
# trigger_match and gather stop at eight sinks a leaf, and such a leaf buffer can sit 700 um from
# its registers, which slows their clock edges. The registers of a far-reaching leaf are grouped
# by position, the leaf buffer moves to the first group, and each other group gets a buffer of its
# own at its centre on the same input, so that the tree keeps its depth. These buffers are smaller
# than the leaf's, since their input wire is the long one.
proc register_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"}]
}

proc position {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc groups_by_position {points diameter} {
  set groups {}
  set group {}
  foreach point [lsort -real -index 1 $points] {
    set trial [concat $group [list $point]]
    set xs [lmap entry $trial {lindex $entry 1}]
    set ys [lmap entry $trial {lindex $entry 2}]
    if {[llength $group] && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $diameter
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $diameter)} {
      lappend groups $group
      set trial [list $point]
    }
    set group $trial
  }
  lappend groups $group
  return $groups
}

set far_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength [lmap iterm $loads {expr {[register_clock_pin $iterm] ? $iterm : [continue]}}]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [position $driver] driver_x driver_y
  set points [lmap iterm $loads {list $iterm {*}[position $iterm]}]
  set reach [tcl::mathfunc::max {*}[lmap point $points {
    expr {abs([lindex $point 1] - $driver_x) + abs([lindex $point 2] - $driver_y)}
  }]]
  if {$reach <= $leaf_reach} continue
  incr far_leaves

  # room on the buffer's input net, within the fanout limit
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set room [expr {$cluster_size - [llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
  set groups [groups_by_position $points $leaf_diameter]
  while {[llength $groups] > $room + 1} {
    set diameter [expr {[info exists diameter] ? $diameter * 1.5 : $leaf_diameter * 1.5}]
    set groups [groups_by_position $points $diameter]
  }
  unset -nocomplain diameter

  set first 1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    if {$first} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_copy] clock_leaf_$leaf_copies]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_leaf_out_$leaf_copies]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $output
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
    incr leaf_copies
  }
}
puts "cts: $far_leaves leaf buffers reaching over $leaf_reach um moved to their registers, with $leaf_copies copies"

proc nearest_leaf {x y candidates} {
  global cluster_size
  set best ""
  foreach leaf $candidates {
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    if {$loads >= $cluster_size} continue
    set driver [[driver_of $leaf] getInst]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  return $best
}

# the net that feeds the leaf buffer nearest to a point, among those with room on it
proc branch_above {x y leaves} {
  global cluster_size
  set candidates {}
  foreach leaf $leaves {
    set driver [[driver_of $leaf] getInst]
    set parent [[$driver findITerm A] getNet]
    set loads [llength [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    if {$loads >= $cluster_size} continue
    set box [$driver getBBox]
    lappend candidates [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $parent]
  }
  if {![llength $candidates]} { return "" }
  return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

# leaves of a tree: nets driven by a tree buffer that feed registers
proc leaves_below {root_name} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![string match "clknet_*_${root_name}*" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

foreach entry $sram_clocks {
  lassign $entry iterm root
  set leaves [leaves_below [$root getName]]
  lassign [$iterm getAvgXY] found x y
  set best [nearest_leaf $x $y $leaves]
  if {$best eq ""} {
    error "no leaf below [$root getName] has room for [[$iterm getInst] getName]"
  }
  set branch [lindex $best 1]
  set name [[$iterm getInst] getName]
  if {[llength [lmap pattern $advanced_srams {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    set branch [branch_above $x $y $leaves]
    if {$branch eq ""} {
      error "no branch above a leaf below [$root getName] has room for $name"
    }
  }
  $iterm connect $branch
  puts [format "cts: %s/%s taken from %s" $name [[$iterm getMTerm] getName] [$branch getName]]
}

# The builder delays the registers of the 640 side to the readout tree behind its gate, but it sees
# only the selected rate, so the 320 side gets the same delay buffers in the same order.
proc delay_chain {clock} {
  global block
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp "^delaybuf_(\\d+)_$clock\$" [$inst getName] -> index]} {
      lappend chain [list $index [[$inst getMaster] getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
}
set chain_640 [delay_chain clk_rd640]
set chain_320 [delay_chain clk_rd320]
if {[llength $chain_320] > 0 && [llength $chain_640] > 0} {
  error "both switch sides have delay buffers"
}
foreach {clock root chain} [list clk_rd320 rd320_clock $chain_640 clk_rd640 rd640_clock $chain_320] {
  if {![llength $chain]} continue
  set load ""
  foreach iterm [[$block findNet $root] getITerms] {
    if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} { set load $iterm }
  }
  if {$load eq ""} {
    error "no register tree found below $root"
  }
  set index 0
  foreach master $chain {
    insert_buffer -buffer_cell $master -net [[$load getNet] getName] -load_pins [list [get_pins [[$load getInst] getName]/A]] \
      -buffer_name switch_delay_${clock}_$index -net_name switch_delayed_${clock}_$index
    incr index
  }
  puts "cts: $index delay buffers ahead of the $clock side registers"
}

# ro_clk from the leaf next to the link registers, so that it leaves with the data it clocks
set port_x [[$port_buffer getBBox] xMin]
set port_y [[$port_buffer getBBox] yMin]
set best ""
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match u_tx.ro_data* [[$iterm getInst] getName]]} continue
  set leaf [$iterm getNet]
  set loads [expr {[llength [$leaf getITerms]] - 1}]
  if {$loads + 2 > $cluster_size} continue
  set box [[$iterm getInst] getBBox]
  set distance [expr {abs([$box xMin] - $port_x) + abs([$box yMin] - $port_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $leaf]
  }
}
if {$best eq ""} {
  error "no leaf of the readout tree at the link registers has room for the duty pair"
}
puts [format "cts: ro_clk taken from %s, %.1f um from its port buffer" [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]

# duty pair between the leaf and the port buffer
set previous [lindex $best 1]
lassign [[$port_buffer findITerm A] getAvgXY] found x y
set index 0
foreach master $duty_cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ro_clk_duty_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  if {[$inst findITerm B] ne "NULL"} {
    [$inst findITerm B] connect $previous
  }
  set previous [odb::dbNet_create $block ro_clk_duty_out_$index]
  [$inst findITerm Y] connect $previous
  incr index
}
[$port_buffer findITerm A] connect $previous

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_placement.rpt

set ::clock_tree_built 1
read_mode func_640
estimate_parasitics -placement

# The scan_clk legs are data nets in the functional modes, so the repair stage buffers their long
# wires after the legs stage has balanced them. Where leg_wire_length is set, long wires are
# buffered here instead, so that the legs are balanced as they will be built.
if {$leg_wire_length ne ""} {
  repair_design -max_wire_length $leg_wire_length
  detailed_placement
  estimate_parasitics -placement
}
report_clock_arrivals $build/reports/cts_arrivals.txt

global_connect
check_supplies
write_stage 4_2_cts
