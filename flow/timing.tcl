source flow/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
read_mode $mode
if {[file exists $build/${stage}_[lindex $corners 0].spef]} {
  foreach corner $corners {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
} else {
  set_wire_estimates
  estimate_parasitics -placement
}
check_constraints $mode
set name [join [list $stage $mode {*}[expr {[llength $corners] == 1 ? $corners : {}}]] _]

# The unit of a path is the first level of its endpoint's name, or "port".
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  regexp {^([^./]+)} $name -> unit
  return $unit
}

proc endpoint_slacks {delay scene} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    lappend slacks [list [sta::time_sta_ui [$path_end slack]] [[$path_end vertex] pin] $path_end]
  }
  return [lsort -real -index 0 $slacks]
}

set report [open $build/reports/timing_$name.txt w]
set summary {}
set checks [expr {[llength $corners] == 1 ? [list setup max $corners hold min $corners] : {setup max slow hold min fast}}]
foreach {check delay scene} $checks {
  set slacks [endpoint_slacks $delay $scene]
  set worst [expr {[llength $slacks] ? [lindex $slacks 0 0] : 0.0}]
  set total 0.0
  set units [dict create]
  foreach row $slacks {
    lassign $row slack pin path_end
    set unit [unit_of $pin]
    if {![dict exists $units $unit]} {
      set start ""
      foreach step [lreverse [[$path_end path] pins]] {
        if {$start ne "" && ![sta::is_clock $step]} break
        set start $step
      }
      set start [get_full_name $start]
      dict set units $unit [list $slack 0.0 0 $start [get_full_name $pin]]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      lassign [dict get $units $unit] unit_worst unit_total count start end
      dict set units $unit [list $unit_worst [expr {$unit_total + $slack}] [incr count] $start $end]
    }
  }
  lappend summary [format "%s %s WNS %.3f TNS %.3f" $check $scene $worst $total]
  puts $report [format "%s at %s: WNS %.3f ns, TNS %.3f ns, %d endpoints" $check $scene $worst $total [llength $slacks]]
  puts $report [format "  %-14s %8s %9s %6s  %s" unit worst_ns tns_ns failing "worst path"]
  foreach {unit figures} [lsort -stride 2 -index {1 0} -real $units] {
    lassign $figures unit_worst unit_total count start end
    puts $report [format "  %-14s %8.3f %9.3f %6d  %s -> %s" $unit $unit_worst $unit_total $count $start $end]
  }
  puts $report ""
}
close $report

report_checks -path_delay max -scenes [lindex $checks 2] -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $build/reports/paths_${name}_setup.txt
report_checks -path_delay min -scenes [lindex $checks 5] -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $build/reports/paths_${name}_hold.txt

if {$::clock_tree_built} {
  report_clock_arrivals $build/reports/clocks_$name.txt
  puts [read [open $build/reports/clocks_$name.txt]]
}

puts [read [open $build/reports/timing_$name.txt]]
puts "timing $name: [join $summary {, }]"

# Duty of the forwarded readout clock: the latencies of its rising and falling edges at the port,
# early and late. Both edges of one pulse take the same path, so each phase is taken from two
# latencies of the same side.
if {[llength [get_clocks -quiet ro_clk]]} {
  set vertex [lindex [[sta::get_port_pin [get_ports ro_clk]] vertices] 0]
  set period [sta::time_sta_ui [[sta::find_clock ro_clk] period]]
  foreach corner $corners {
    set latency [dict create]
    foreach side {min max} {
      foreach edge {rise fall} {
        dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key clock scene
          if {$scene eq $corner && $clock eq "ro_clk"} {
            dict set latency $edge $side [sta::time_sta_ui $seconds]
          }
        }
      }
    }
    set narrowest {}
    foreach side {min max} {
      set distortion [expr {[dict get $latency fall $side] - [dict get $latency rise $side]}]
      lappend narrowest [expr {$period / 2.0 - abs($distortion)}]
    }
    puts [format "duty ro_clk %s %s: rise %.3f to %.3f ns, fall %.3f to %.3f ns, narrowest phase %.3f ns" \
      $mode $corner [dict get $latency rise min] [dict get $latency rise max] [dict get $latency fall min] \
      [dict get $latency fall max] [tcl::mathfunc::min {*}$narrowest]]
  }
}
