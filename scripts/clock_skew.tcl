source flow/settings/common.tcl
set_thread_count 1

set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(DATABASE)

# one corner a session, so that no clock latency mixes corners
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram/lef/$master.lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc

# Parasitics come from the routed stage's SPEF (SPEF, with CORNER for the corner's name), else
# from extraction of the routing, else from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set parasitics [string map [list CORNER $corner] $::env(SPEF)]
  read_spef $parasitics
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set parasitics $::env(WORK)/${mode}_$corner.spef
  write_spef $parasitics
  read_spef $parasitics
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The readout registers behind the rate switch form one domain, and the switch's own registers
# on each readout clock another.
set switch_inputs {}
foreach pin [get_pins -quiet u_switch.*/CLK] {
  if {[string match sg13g2_*gcp* [get_property [$pin instance] ref_name]]} {
    lappend switch_inputs [get_full_name $pin]
  }
}
if {[llength $switch_inputs] != 2} {
  error "found [llength $switch_inputs] clock gates in u_switch, expected two"
}

# late arrival of the rising edge at every register and macro clock pin
set problems {}
set arrivals [dict create]
set fanouts [dict create]
set clocked [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend problems "$name has [llength $clocks] clocks: $clocks"
    continue
  }
  set clock [lindex $clocks 0]
  dict incr clocked $clock
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise >= $fall} {
    lappend problems "$name sees $clock inverted"
    continue
  }

  set domain $clock
  set reference ""
  if {$clock in {clk_rd640 clk_rd320}} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    set through [lmap step [$path pins] {get_full_name $step}]
    set domain "$clock switch"
    foreach input $switch_inputs {
      if {$input in $through} {
        set domain readout
        set reference $input
      }
    }
  }
  dict lappend arrivals $domain [list $rise $name $reference]

  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {![dict exists $fanouts $net_name]} {
    dict set fanouts $net_name [llength [get_pins -of_objects $net -filter "direction == input"]]
  }
}

# A built tree leaves no net that drives many clock pins, since IHP's fanout limit is 8.
set widest 0
set widest_net none
dict for {net count} $fanouts {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > 32} {
  lappend problems "no clock tree: $widest_net drives $widest clock pins"
}

foreach clock [all_clocks] {
  if {![get_property $clock is_generated] && ![dict exists $clocked [get_name $clock]]} {
    lappend problems "[get_name $clock] reaches no register"
  }
}
if {[string match func_* $mode] && ![dict exists $arrivals readout]} {
  lappend problems "no register is clocked through the rate switch"
}

# skew and insertion delay per domain. The limits are judged on the routed database with
# extracted parasitics; a database before routing gives an estimate, which is printed only.
set estimate [expr {$parasitics eq "placement estimate"}]
set skew_limit 0.6
set insertion_limits [dict create clk_core 3.0 readout 2.7]
set failed 0
puts [format "%-10s %-5s %-16s %6s %9s %9s %8s %10s %8s  %s" mode corner domain sinks min_ns max_ns skew_ns insertion limit verdict]
foreach domain [lsort [dict keys $arrivals]] {
  set rows [lsort -real -index 0 [dict get $arrivals $domain]]
  lassign [lindex $rows 0] earliest earliest_pin
  lassign [lindex $rows end] latest latest_pin reference
  set skew [expr {$latest - $earliest}]
  set insertion $latest
  if {$reference ne ""} {
    set insertion [expr {$latest - [get_property [get_pins $reference] arrival_max_rise]}]
  }
  set limit [expr {[dict exists $insertion_limits $domain] ? [dict get $insertion_limits $domain] : ""}]
  set passed [expr {$skew <= $skew_limit && ($limit eq "" || $insertion <= $limit)}]
  if {$estimate} {
    set verdict [expr {$passed ? "estimate" : "over"}]
  } else {
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} { incr failed }
  }
  puts [format "%-10s %-5s %-16s %6d %9.3f %9.3f %8.3f %10.3f %8s  %s" $mode $corner $domain [llength $rows] \
    $earliest $latest $skew $insertion [expr {$limit eq "" ? "-" : $limit}] $verdict]
  if {!$passed} {
    puts "  earliest $earliest_pin, latest $latest_pin"
  }
}

# Each SRAM read is captured by the registers that its data outputs drive. One line an SRAM: its
# clock arrival and how far that lies above the domain's latest sink less the skew limit, its
# capture registers' earliest and latest arrival, the lag of the earliest behind the SRAM and, in
# a functional mode, the worst setup slack from the SRAM.
foreach macro [lsort [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]] {
  set name [get_full_name $macro]
  set clock_pin [get_pins -quiet $name/A_CLK]
  if {![llength $clock_pin]} continue
  if {[string match u_fifo* $name]} continue
  set sram_arrival [get_property $clock_pin arrival_max_rise]
  set captures {}
  set queue [get_pins -quiet $name/A_DOUT*]
  set seen [dict create]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [$load instance]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      set ref [get_property $cell ref_name]
      if {[string match sg13g2_*df* $ref]} {
        lappend captures [get_property [get_pins $cell_name/CLK] arrival_max_rise]
      } elseif {[string match sg13g2_buf_* $ref] || [string match sg13g2_dlygate* $ref]} {
        lappend queue [get_pins $cell_name/X]
      }
    }
  }
  if {![llength $captures]} {
    lappend problems "$name drives no capture register"
    continue
  }
  set early [tcl::mathfunc::min {*}$captures]
  set late [tcl::mathfunc::max {*}$captures]
  set slack -
  if {[string match func_* $mode]} {
    set path [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max]
    set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  }
  set domain [lindex [lmap clock [get_property $clock_pin clocks] {get_name $clock}] 0]
  set floor [expr {[lindex [lsort -real -index 0 [dict get $arrivals $domain]] end 0] - $skew_limit}]
  puts [format "sram %-10s %-5s %-34s clock %.3f over_floor %+.3f capture %.3f to %.3f lag %+.3f read_slack %s" \
    $mode $corner $name $sram_arrival [expr {$sram_arrival - $floor}] $early $late [expr {$early - $sram_arrival}] $slack]
}

puts "parasitics: $parasitics"
puts "widest clock net: $widest_net, $widest clock pins"

foreach problem $problems {
  puts "problem: $problem"
}
if {$failed || [llength $problems]} {
  puts "clock_skew $mode $corner: FAIL"
  exit 1
}
puts "clock_skew $mode $corner: [expr {$estimate ? "ESTIMATE" : "PASS"}]"
