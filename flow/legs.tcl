source flow/common.tcl
source flow/settings/legs.tcl

read_db $build/4_2_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode scan_shift
set_wire_estimates
estimate_parasitics -placement

# earliest and latest register arrival of each tree, in ns at the slow and fast corners
proc tree_ranges {} {
  set ranges [dict create]
  dict for {clock pins} [::clock_arrival::latencies {sg13g2_slgcp_1}] {
    dict for {pin corners} $pins {
      set tree [tree_of [sta::sta_to_db_pin $pin]]
      dict for {corner seconds} $corners {
        set value [sta::time_sta_ui $seconds]
        if {[dict exists $ranges $tree $corner]} {
          lassign [dict get $ranges $tree $corner] low high
          dict set ranges $tree $corner [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
        } else {
          dict set ranges $tree $corner [list $value $value]
        }
      }
    }
  }
  return $ranges
}

# middle of the range that a group of trees covers at a corner
proc middle {ranges trees corner} {
  set lows [lmap tree $trees {lindex [dict get $ranges $tree $corner] 0}]
  set highs [lmap tree $trees {lindex [dict get $ranges $tree $corner] 1}]
  return [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2.0}]
}

proc show_ranges {label ranges} {
  foreach corner {slow fast} {
    set lows {}
    set highs {}
    dict for {tree corners} $ranges {
      lassign [dict get $corners $corner] low high
      puts [format "legs %s: %-11s %-4s %.3f to %.3f ns" $label $tree $corner $low $high]
      lappend lows $low
      lappend highs $high
    }
    puts [format "legs %s: spread %s %.3f ns" $label $corner [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
  }
}

# Delay cells go ahead of the leg's input pin, longest first, until the middle of its trees' range
# at the slow corner comes within the tolerance of the target. A cell that overshoots is taken out
# and a shorter one tried.
set count 0
proc delay_leg {pin trees target} {
  global block leg_cells leg_tolerance count
  foreach cell $leg_cells {
    while {$target - [middle [tree_ranges] $trees slow] > $leg_tolerance} {
      set name scan_leg_delay_$count
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list [get_pins $pin]] -buffer_name $name -net_name scan_leg_$count
      estimate_parasitics -placement
      incr count
      puts [format "legs leg %s: %s added, middle %.3f ns, target %.3f ns" $pin $cell [middle [tree_ranges] $trees slow] $target]

      # The builder appends a number to the name, so the cell is found as the driver of the pin.
      # Matching the name as a prefix took an earlier cell of another leg (scan_leg_delay_1 and a
      # number for scan_leg_delay_11).
      if {[middle [tree_ranges] $trees slow] - $target > $leg_tolerance} {
        set added [[driver_of [[sta::sta_to_db_pin [get_pins $pin]] getNet]] getInst]
        if {![string match ${name}* [$added getName]]} {
          error "$pin is driven by [$added getName], not by the cell just added"
        }
        remove_buffers [$added getName]
        estimate_parasitics -placement
        break
      }
    }
  }
}

# The tree builder balances the branches behind clock gates against the free registers only
# coarsely, and with many gates the free registers come last. Each gated branch of the core tree
# is delayed at its gate until the middle of its range meets that of the free registers.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { return [$inst getName] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc gate_ranges {} {
  set ranges [dict create]
  dict for {clock pins} [::clock_arrival::latencies {sg13g2_slgcp_1}] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[tree_of $iterm] ne "core"} continue
      set gate [gate_of $iterm]
      set value [sta::time_sta_ui [dict get $corners slow]]
      if {[dict exists $ranges $gate]} {
        lassign [dict get $ranges $gate] low high
        dict set ranges $gate [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
      } else {
        dict set ranges $gate [list $value $value]
      }
    }
  }
  return $ranges
}

proc gate_spread {ranges} {
  set lows [lmap {gate range} $ranges {lindex $range 0}]
  set highs [lmap {gate range} $ranges {lindex $range 1}]
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# With capture_lag set, the registers that capture an SRAM's read behind a gate of their own are
# clocked that much after the SRAM at the slow corner, or later, so that the read gains the lag:
# the gate of each such group, with its SRAM's clock pin.
proc capture_gates {} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [tree_of $clock_pin] ne "core"} continue
    set gates {}
    set queue [lmap iterm [$inst getITerms] {
      expr {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        set master [[$load getMaster] getName]
        if {[$load findITerm SCD] ne "NULL"} {
          lappend gates [gate_of [$load findITerm CLK]]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend queue [[$load findITerm X] getNet]
        }
      }
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] == 1 && [lindex $gates 0] ne ""} {
      dict set found [lindex $gates 0] "[$inst getName]/A_CLK"
    }
  }
  return $found
}

proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  error "$pin_name has no clock arrival"
}

set captures [expr {$capture_lag ne "" ? [capture_gates] : [dict create]}]
if {$capture_lag ne ""} {
  puts "legs captures: [dict size $captures] gates of SRAM capture registers, lag $capture_lag ns"
}

set gate_count 0
foreach round {1 2} {
  set ranges [gate_ranges]
  if {![dict exists $ranges ""]} {
    error "no free register in the core tree"
  }
  lassign [dict get $ranges ""] low high
  set target [expr {($low + $high) / 2.0}]
  puts [format "legs gates %d: free registers %.3f to %.3f ns, all %.3f ns wide" $round $low $high [gate_spread $ranges]]
  dict for {gate range} $ranges {
    if {$gate eq ""} continue
    set need [expr {$target - ([lindex $range 0] + [lindex $range 1]) / 2.0}]
    # the lag stops where the gate's registers would pass the latest free register
    if {[dict exists $captures $gate]} {
      set sram [slow_arrival [dict get $captures $gate]]
      set lag [expr {min($sram + $capture_lag - [lindex $range 0], $high - [lindex $range 1])}]
      set need [expr {max($need, $lag)}]
      puts [format "legs capture %d: %s at %.3f ns, its registers %.3f to %.3f ns, %.3f ns to add" $round \
        [dict get $captures $gate] $sram {*}$range $need]
    }
    if {$need <= $gate_tolerance} continue
    set pin [get_pins $gate/CLK]
    for {set cells [expr {max(1, round($need / $gate_delay_step))}]} {$cells > 0} {incr cells -1} {
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $gate_delay_cell -net $net -load_pins [list $pin] \
        -buffer_name gate_delay_$gate_count -net_name gate_delayed_$gate_count
      incr gate_count
    }
  }
  estimate_parasitics -placement
}
set ranges [gate_ranges]
lassign [dict get $ranges ""] low high
puts [format "legs gates: free registers %.3f to %.3f ns, all %.3f ns wide, %d buffers at the gates" $low $high [gate_spread $ranges] $gate_count]

set ranges [tree_ranges]
show_ranges before $ranges

# In shift the readout tree bypasses the rate switch, while the switch's own registers keep the
# delay that matches them to the switched clock. The readout leg first joins them.
foreach {pin trees reference} $inner_legs {
  set target [middle [tree_ranges] $reference slow]
  if {$readout_lag != 0} {
    set target [expr {$target + $readout_lag}]
  }
  delay_leg $pin $trees $target
}

# Then every leg is delayed until the middle of its trees' range meets the latest one, so that
# the widest tree sets the spread.
set ranges [tree_ranges]
set target [tcl::mathfunc::max {*}[lmap {pin trees} $outer_legs {middle $ranges $trees slow}]]
foreach {pin trees} $outer_legs {
  delay_leg $pin $trees $target
}
show_ranges after [tree_ranges]
puts "legs: $count delay cells"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose -report_file_name $build/reports/legs_placement.rpt
global_connect
check_supplies
write_stage 4_3_legs
