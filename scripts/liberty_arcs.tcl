source flow/common.tcl

set mode $::env(MODE)
if {[llength $corners] != 1} {
  error "liberty_arcs: name one corner in CORNERS"
}
set corner $corners
set spef [string map [list CORNER $corner] $::env(SPEF)]
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$build/views/icecap_l1b_${mode}_$corner.lib"}]
foreach file [list $spef $liberty] {
  if {![file exists $file]} {
    error "liberty_arcs: $file does not exist"
  }
}

# the block's own timing, as flow/timing.tcl reads it
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_mode $mode
read_spef -corner $corner $spef

set source [open $liberty]
set model [read $source]
close $source

proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return $index }
      }
    }
  }
  error "liberty_arcs: unbalanced braces in $::liberty"
}

# the text of a pin's timing group, by related pin and timing type
proc model_arc {pin related type} {
  global model liberty
  set start [string first "pin(\"$pin\")" $model]
  if {$start < 0} {
    error "liberty_arcs: $liberty has no pin $pin"
  }
  set text [string range $model $start [group_end $model $start]]
  set from 0
  while {[set at [string first "timing()" $text $from]] >= 0} {
    set arc [string range $text $at [group_end $text $at]]
    set relation [expr {$related eq "" || [regexp "related_pin : \"$related\";" $arc]}]
    if {$relation && [regexp "timing_type : $type;" $arc]} {
      return $arc
    }
    set from [expr {$at + 1}]
  }
  error "liberty_arcs: $liberty has no $type arc from $related to $pin"
}

proc model_values {arc table} {
  if {![regexp "$table\\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $arc -> body]} {
    error "liberty_arcs: no $table table in an arc of $::liberty"
  }
  set index {}
  regexp {index_1\("([^"]*)"\)} $body -> index
  regexp {values\("([^"]*)"\)} $body -> values
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

# a table over the output load, linear between its points and beyond its ends
proc at_load {arc table load} {
  lassign [model_values $arc $table] index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc worst_path {delay args} {
  set path_end [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "liberty_arcs: no $delay path $args"
  }
  return $path_end
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

set report [open $build/reports/liberty_arcs_${mode}_$corner.txt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "liberty_arcs $mode $corner: [file tail $liberty] against the block's timing of [file tail $::env(DATABASE)]"
say [format "  %-44s %9s %9s %9s" arc liberty sta_late sta_early]

# Setup at the cluster bit with the least slack. Both sides give the data delay from the pin
# less the capture clock's latency plus the register's setup time, with no input delay. A path
# end lives only until the next search, so each figure is taken at once.
set worst {}
foreach port [get_ports clu_data*] {
  set slack [ns [[worst_path max -from $port] slack]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $port]]
  }
}
set pin [lindex $worst 1]
set path_end [worst_path max -from [get_ports $pin]]
set setup [expr {[ns [$path_end data_arrival_time]] - [ns [[[$path_end path] start_path] arrival]] \
  - [ns [$path_end target_clk_delay]] + [ns [$path_end margin]]}]
set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
set value [lindex [model_values [model_arc $pin clk_core setup_rising] ${edge}_constraint] 1 0]
say [format "  %-44s %9.3f %9.3f %9s" "setup $pin ($edge) to clk_core" $value $setup ""]

# clock to output at the budgets' load, for the latest bit of each bus
set port_load 0.020
set source_clock [dict create xtag clk_core ro_data [expr {$mode eq "func_320" ? "clk_rd320" : "clk_rd640"}]]
foreach bus {xtag ro_data} {
  set clock [dict get $source_clock $bus]
  set latest {}
  foreach port [get_ports $bus*] {
    set arrival [ns [[worst_path max -from [get_clocks $clock] -to $port] data_arrival_time]]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $port]]
    }
  }
  set pin [lindex $latest 1]
  set path_end [worst_path max -from [get_clocks $clock] -to [get_ports $pin]]
  set late [ns [$path_end data_arrival_time]]
  set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
  set early [ns [[worst_path min -from [get_clocks $clock] -to [get_ports $pin]] data_arrival_time]]
  set value [at_load [model_arc $pin $clock rising_edge] cell_$edge $port_load]
  say [format "  %-44s %9.3f %9.3f %9.3f" "$clock to $pin ($edge), 20 fF" $value $late $early]
}

# Insertion delay of each clock: the model's clock tree paths against the earliest and the latest
# arrival of a rising edge at the registers and macros that the clock reaches. Clock gates are
# no sinks.
set insertion [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq "sg13g2_slgcp_1"} continue
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock scene edge
      if {$scene ne $corner || $edge ne "rise"} continue
      set time [ns $seconds]
      set current [expr {[dict exists $insertion $clock $side] ? [dict get $insertion $clock $side] : $time}]
      dict set insertion $clock $side [tcl::mathfunc::$side $time $current]
    }
  }
}
foreach clock {clk_core clk_rd640 clk_rd320 pclk} {
  if {![dict exists $insertion $clock]} continue
  set early [lindex [model_values [model_arc $clock "" min_clock_tree_path] cell_rise] 1 0]
  set late [lindex [model_values [model_arc $clock "" max_clock_tree_path] cell_rise] 1 0]
  say [format "  %-44s %9.3f %9s %9.3f" "$clock insertion, earliest sink" $early "" [dict get $insertion $clock min]]
  say [format "  %-44s %9.3f %9.3f %9s" "$clock insertion, latest sink" $late [dict get $insertion $clock max] ""]
}
close $report
