source flow/common.tcl

set mode $::env(MODE)
if {[llength $corners] != 1} {
  error "rate_switch_timing: name one corner in CORNERS"
}
set corner $corners
set database $::env(DATABASE)
set spef [string map [list CORNER $corner] $::env(SPEF)]
if {![file exists $spef]} {
  error "rate_switch_timing: $spef does not exist"
}

# one corner a session, so that the forwarded clock's latency mixes no corners
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_mode $mode
read_spef -corner $corner $spef

set report [open $build/reports/rate_switch_${mode}_$corner.txt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Phases of ro_clk at its port: both edges of a pulse pass the same cells, so each phase is taken
# from the rise and fall latencies of one side, early or late.
set limit 6.2
set clock [sta::find_clock ro_clk]
if {$clock eq "NULL"} {
  error "rate_switch_timing: $mode defines no ro_clk"
}
set period [sta::time_sta_ui [$clock period]]

# The path iterator reads only what a search has left, so both searches run first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set vertex [lindex [[sta::get_port_pin [get_ports ro_clk]] vertices] 0]
set latency [dict create]
foreach side {min max} {
  foreach edge {rise fall} {
    dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key name scene
      if {$name eq "ro_clk" && $scene eq $corner} {
        dict set latency $side $edge [sta::time_sta_ui $seconds]
      }
    }
  }
}
set high {}
set low {}
foreach side {min max} {
  if {![dict exists $latency $side rise] || ![dict exists $latency $side fall]} {
    error "rate_switch_timing: no $side latency of both ro_clk edges at the port"
  }
  set distortion [expr {[dict get $latency $side fall] - [dict get $latency $side rise]}]
  lappend high [expr {$period / 2.0 + $distortion}]
  lappend low [expr {$period / 2.0 - $distortion}]
}
set high [tcl::mathfunc::min {*}$high]
set low [tcl::mathfunc::min {*}$low]
say [format "rate_switch %s %s: ro_clk period %.3f ns" $mode $corner $period]
say [format "  ro_clk latency at the port: rise %.3f to %.3f ns, fall %.3f to %.3f ns" \
  [dict get $latency min rise] [dict get $latency max rise] [dict get $latency min fall] [dict get $latency max fall]]
say [format "  ro_clk high phase %.3f ns, low phase %.3f ns" $high $low]

# clock-gating checks of both switch gates, against their own readout clocks
foreach gate {u_switch.u_gate640.u_cell u_switch.u_gate320.u_cell} {
  foreach {check delay} {setup max hold min} {
    set pin [get_pins $gate/GATE]
    set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
    if {$path_end eq "" || ![$path_end is_check]} {
      error "rate_switch_timing: no $check check at $gate/GATE"
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    say [format "  gate %-28s %-5s slack %s ns  from %s (%s)" $gate/GATE $check [ns [$path_end slack]] $start \
      [get_name [$path_end target_clk]]]
  }
}

# Hold of every stage of the switch's synchronizers. The first stage of a select synchronizer has
# no hold check, since its input comes from clk_core and that crossing is false for hold.
foreach synchronizer {u_select_a u_token_a u_select_b u_token_b} {
  set cells [get_cells -quiet u_switch.$synchronizer.*_reg]
  if {[llength $cells] != 2} {
    error "rate_switch_timing: u_switch.$synchronizer has [llength $cells] registers, not two"
  }
  foreach cell $cells {
    set pin [get_pins [get_full_name $cell]/D]
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      if {![string match u_select_* $synchronizer] || ![string match *meta* [get_full_name $cell]]} {
        error "rate_switch_timing: no hold check at [get_full_name $pin]"
      }
      say [format "  sync %-36s hold  no check" [get_full_name $pin]]
      continue
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    say [format "  sync %-36s hold  slack %s ns  from %s" [get_full_name $pin] [ns [$path_end slack]] $start]
  }
}

set narrowest [expr {min($high, $low)}]
set verdict [expr {$narrowest >= $limit ? "PASS" : "FAIL"}]
say [format "rate_switch %s %s: %s, narrowest ro_clk phase %.3f ns against %.1f ns" $mode $corner $verdict $narrowest $limit]
close $report
if {$verdict ne "PASS"} {
  exit 1
}
