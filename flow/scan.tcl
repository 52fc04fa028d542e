source flow/common.tcl
source flow/settings/scan.tcl

read_db $build/4_0_spare.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_mode func_640
set_wire_estimates
set_dont_use $dont_use

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

proc new_inst {master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "instance $name exists" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The reset port that reaches a flop's RESET_B through logic and the asynchronous reset of a reset
# synchronizer, or nothing for a tied or constant reset.
proc reset_port {inst} {
  global scan_reset_ports
  set front [list [[$inst findITerm RESET_B] getNet]]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $scan_reset_ports} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[$source findITerm RESET_B] ne "NULL"} {
      lappend front [[$source findITerm RESET_B] getNet]
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { lappend front [$iterm getNet] }
    }
  }
  return ""
}

# scan_mode behind its port buffer
set scan_mode_loads [[[$block findBTerm scan_mode] getNet] getITerms]
if {[llength $scan_mode_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $scan_mode_loads 0] getInst] getMaster] getName]]} {
  error "scan_mode does not feed one port buffer"
}
set scan_mode_net [[[[lindex $scan_mode_loads 0] getInst] findITerm X] getNet]

# scan flops, with the loop through their own output that the floorplan left
set flops {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  $data disconnect
  lappend flops $inst
}

# A synchronizer's first stage shifts straight into its second, so that no chain ends on it and
# the first stage feeds no other flop.
set second_stage [dict create]
foreach inst $flops {
  if {![string match *meta_q* [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "[$inst getName] feeds [llength $next] flops"
  }
  dict set second_stage [$inst getName] [lindex $next 0]
}
set paired [dict create]
dict for {first second} $second_stage {
  dict set paired [$second getName] 1
}

# units of one or two flops, each with its tree and place
set units {}
foreach inst $flops {
  if {[dict exists $paired [$inst getName]]} continue
  set members [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend members [dict get $second_stage [$inst getName]]
  }
  set trees [lsort -unique [lmap member $members {tree_of [$member findITerm CLK]}]]
  if {[llength $trees] != 1} {
    error "[$inst getName] and its second stage lie on trees $trees"
  }
  lassign [center $inst] x y
  lappend units [list $x $y [lindex $trees 0] $members]
}
set flop_count [llength $flops]

# Chains take equal shares of the strip from west to east. A small tree goes whole to the chain
# of its mean position, so that it needs one lockup latch, and the core tree fills the rest.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set by_tree [dict create]
foreach unit $units {
  dict lappend by_tree [lindex $unit 2] $unit
}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain_units($k) {}
  set chain_flops($k) 0
}
dict for {tree members} $by_tree {
  if {$tree eq "core"} continue
  set sum 0.0
  set count 0
  foreach unit $members {
    set sum [expr {$sum + [lindex $unit 0]}]
    incr count [llength [lindex $unit 3]]
  }
  set k [expr {min($chain_count - 1, int(($sum / [llength $members] - $core_left) / $core_width * $chain_count))}]
  lappend chain_units($k) {*}$members
  incr chain_flops($k) $count
}
set remaining [lsort -real -index 0 [dict get $by_tree core]]
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set share [expr {round(double($flop_count) * ($k + 1) / $chain_count) - round(double($flop_count) * $k / $chain_count)}]
  while {$chain_flops($k) < $share && $start < [llength $remaining]} {
    set unit [lindex $remaining $start]
    lappend chain_units($k) $unit
    incr chain_flops($k) [llength [lindex $unit 3]]
    incr start
  }
}
if {$start < [llength $remaining]} {
  lappend chain_units([expr {$chain_count - 1}]) {*}[lrange $remaining $start end]
}

# order inside a chain: trees from west to east, each tree in columns
proc column_order {units} {
  global column_width
  set columns [dict create]
  foreach unit $units {
    dict lappend columns [expr {int(floor([lindex $unit 0] / $column_width))}] $unit
  }
  set ordered {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    lappend ordered {*}$sorted
    set upward [expr {!$upward}]
  }
  return $ordered
}

set tie_master [lindex $tie_high 0]
set tie_port [lindex $tie_high 1]
lassign $lockup_cell latch_master latch_data latch_gate latch_reset latch_output
set chain_file [open $build/scan_chains.txt w]
# one line a cell from scan_in to scan_out, with the instance name as the netlist gives it without
# escapes; a lockup latch takes no shift cycle
puts $chain_file "# chain position instance cell tree"
set lockups 0
set total_wire 0.0
for {set k 0} {$k < $chain_count} {incr k} {
  set segments [dict create]
  foreach unit $chain_units($k) {
    dict lappend segments [lindex $unit 2] $unit
  }
  set trees [lsort -real -index 1 [lmap tree [dict keys $segments] {
    set xs [lmap unit [dict get $segments $tree] {lindex $unit 0}]
    list $tree [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }]]
  set ordered {}
  foreach tree_entry $trees {
    lappend ordered {*}[column_order [dict get $segments [lindex $tree_entry 0]]]
  }

  # The last flop drives scan_out, which must be known after reset. If the walk ends on a flop
  # without a reset from a port, the unit of the last tree that adds least wire between the old
  # end and the port is moved to the end.
  set out_port [$block findBTerm "scan_out\[$k\]"]
  lassign [center [lindex [$out_port getBPins] 0]] out_x out_y
  set out_place [list [expr {$out_x + 2.0}] $out_y]
  set tail [lindex $ordered end 3 end]
  if {[reset_port $tail] eq ""} {
    set tail_place [center $tail]
    set last_tree [lindex $ordered end 2]
    set best ""
    for {set i 1} {$i < [llength $ordered] - 1} {incr i} {
      set unit [lindex $ordered $i]
      if {[lindex $unit 2] ne $last_tree || [reset_port [lindex $unit 3 end]] eq ""} continue
      set first [center [lindex $unit 3 0]]
      set final [center [lindex $unit 3 end]]
      set before [center [lindex $ordered [expr {$i - 1}] 3 end]]
      set after [center [lindex $ordered [expr {$i + 1}] 3 0]]
      set cost [expr {[distance $before $after] - [distance $before $first] - [distance $final $after]
        + [distance $tail_place $first] + [distance $final $out_place] - [distance $tail_place $out_place]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "chain $k: no flop on tree $last_tree has a reset from [join $scan_reset_ports {, }]"
    }
    set unit [lindex $ordered $best]
    set ordered [lreplace $ordered $best $best]
    lappend ordered $unit
  }

  # scan input through a port buffer
  set in_port [$block findBTerm "scan_in\[$k\]"]
  lassign [center [lindex [$in_port getBPins] 0]] in_x in_y
  set previous_net [new_net scan_in_buffered_$k]
  set buffer [new_inst $scan_buffer scan_in_buffer_$k [expr {$in_x + 2.0}] $in_y]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm X] connect $previous_net
  set previous_clock ""
  set previous_tree ""
  set previous_flop ""
  set previous_place [list [expr {$in_x + 2.0}] $in_y]
  set wire 0.0
  set position 0

  foreach unit $ordered {
    set tree [lindex $unit 2]
    foreach flop [lindex $unit 3] {
      # A negative-level latch on the clock of the tree left behind holds the last bit of that tree
      # for half a cycle, so the next tree takes it whatever the skew between the two.
      if {$previous_tree ne "" && $tree ne $previous_tree} {
        lassign [center $previous_flop] x y
        set latch [new_inst $latch_master scan_lockup_$lockups $x $y]
        set tie [new_inst $tie_master scan_lockup_tie_$lockups $x $y]
        set tie_net [new_net scan_lockup_reset_$lockups]
        [$tie findITerm $tie_port] connect $tie_net
        [$latch findITerm $latch_reset] connect $tie_net
        [$latch findITerm $latch_data] connect $previous_net
        [$latch findITerm $latch_gate] connect $previous_clock
        set previous_net [new_net scan_lockup_out_$lockups]
        [$latch findITerm $latch_output] connect $previous_net
        puts $chain_file "$k $position scan_lockup_$lockups $latch_master $previous_tree"
        incr position
        incr lockups
      }
      [$flop findITerm SCD] connect $previous_net
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [new_net "[$flop getName]_scan"]
      }
      set previous_net [$output getNet]
      set previous_clock [[$flop findITerm CLK] getNet]
      set previous_tree $tree
      set previous_flop $flop
      puts $chain_file "$k $position [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] $tree"
      incr position
      set place [center $flop]
      set wire [expr {$wire + [distance $previous_place $place]}]
      set previous_place $place
    }
  }

  # scan output through a port buffer, in place of the tie cell of the RTL
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_out\[$k\] drives [$inst getName]"
    }
  }
  # The last flop can take an unknown value after reset from data that has no reset, so scan_out
  # is held low by scan_mode in functional use.
  set gate [new_inst $scan_out_gate scan_out_gate_$k {*}$out_place]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  set gated [new_net scan_out_gated_$k]
  [$gate findITerm X] connect $gated
  set buffer [new_inst $scan_buffer scan_out_buffer_$k {*}$out_place]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net
  set wire [expr {$wire + [distance $previous_place $out_place]}]
  set total_wire [expr {$total_wire + $wire}]
  puts [format "scan: chain %d, %d flops, trees %s, %.2f mm" $k $chain_flops($k) [join [lmap entry $trees {lindex $entry 0}] ,] [expr {$wire / 1000.0}]]
}
close $chain_file
puts [format "scan: %d flops in %d chains, %d lockup latches, %.2f mm of chain wire" $flop_count $chain_count $lockups [expr {$total_wire / 1000.0}]]

# chain ends as stitched
set bad_ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set driver [driver_of [[[$block findInst scan_out_gate_$k] findITerm A] getNet]]
  set last [expr {$driver eq "" ? "nothing" : [string map {\\ {}} [[$driver getInst] getName]]}]
  if {$driver eq "" || [[$driver getInst] findITerm SCD] eq "NULL"} {
    lappend bad_ends "chain $k ends on $last, not on a scan flop"
  } elseif {[string match *meta_q* $last]} {
    lappend bad_ends "chain $k ends on the synchronizer's first stage $last"
  } elseif {[set port [reset_port [$driver getInst]]] eq ""} {
    lappend bad_ends "chain $k ends on $last, whose reset is tied or constant"
  } else {
    puts "scan: chain $k ends on $last, reset by $port"
  }
}
if {[llength $bad_ends]} {
  puts [join $bad_ends \n]
  error "[llength $bad_ends] scan chains end on a flop without a reset from a port"
}

# With enable_gate set, the flops' scan enable is scan_en gated by scan_mode, as the test muxes are,
# so that scan_en alone leaves the chains still in functional use. The gate sits at the scan_en
# port buffer.
if {$enable_gate ne ""} {
  set enable_nets [lsort -unique [lmap inst $flops {[[$inst findITerm SCE] getNet] getName}]]
  if {[llength $enable_nets] != 1} {
    error "the scan flops' enables are on [llength $enable_nets] nets"
  }
  set enable_net [$block findNet [lindex $enable_nets 0]]
  set source [[driver_of $enable_net] getInst]
  lassign [$source getLocation] x y
  set gate [new_inst $enable_gate scan_enable_gate [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set gated [new_net scan_enable_gated]
  foreach inst $flops {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $gated
  }
  [$gate findITerm A] connect $enable_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $gated
  puts "scan: enable of [llength $flops] flops gated by scan_mode at [$source getName]"
}

global_connect
check_supplies

# The functional constraints hold scan_en and scan_mode, so the placement left the 3,800 loads of
# scan_en on one buffer and the test mux selects on one long wire. Freed here, both get buffers
# with the long chain wires.
unset_case_analysis [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $build/reports/scan_placement.rpt

write_stage 4_1_scan
