source flow/settings/common.tcl
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram/lef/$master.lef
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Warnings while reading a mode's SDC (an object that matches nothing, say) stop the flow.
proc read_mode {mode} {
  set sdc $::constraints_dir/$mode.sdc
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the flow. A forwarded
# clock's port is timed through its generated clock and needs no delay of its own.
proc check_constraints {mode} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  set problems {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set port [get_ports -quiet $name]
    if {[string match *unconstrained* $heading] && [llength $port] && [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    # A scan chain's first flop is reached from its scan_in port only by a bounded path, which
    # check_setup counts as unconstrained.
    set pin [get_pins -quiet $name]
    if {[string match *unconstrained* $heading] && [llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
    lappend problems "$heading $name"
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    error "$mode: check_setup is not clean"
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# Wire estimates of placement and global routing: the platform's nominal per-layer values, with
# the capacitance of each corner scaled as the extraction scales it. With nominal values at the
# slow corner, paths met at placement came out up to 0.9 ns short once routed.
proc set_wire_estimates {} {
  global platform capacitance_scale corners
  source $platform/setRC.tcl
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      if {![regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} continue
      regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $scale}]" arguments
      $command {*}$arguments -corner $corner
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The tree of a clock pin is found through clock gates and buffers back to a test mux.
proc tree_of {iterm} {
  global tree_roots
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[dict exists $tree_roots [$inst getName]]} {
      return [dict get $tree_roots [$inst getName]]
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default break
    }
  }
  error "no test mux found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Parasitics of the routed database, written as NAME_slow.spef and NAME_fast.spef. Extraction
# changes the wires, so the database is never written after it.
proc extract_corners {name} {
  global build cut_resistance extraction_rules capacitance_scale
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/${name}_nominal.spef
  set source [open $build/${name}_nominal.spef]
  set text [read $source]
  close $source
  dict for {corner scale} $capacitance_scale {
    set file [open $build/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
  }
}

# Diodes for antenna violations that detailed routing left, then the changed nets again, at most
# rounds times. A diode that the repair wants inside a macro's halo, where no row is left, stops
# the legalizer: the database is then left as it was routed, and false is returned.
proc repair_routed_antennas {diode_cell margin fill_cells report rounds} {
  set round 0
  while {[check_antennas -report_file $report] && $round < $rounds} {
    remove_fillers
    if {[catch {repair_antennas $diode_cell -iterations 1 -ratio_margin $margin} message]} {
      puts "antenna repair stopped: $message"
      return 0
    }
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc [file rootname $report]_drc.rpt -verbose 1
    incr round
  }
  return 1
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb.part
  file rename -force $build/$name.odb.part $build/$name.odb
}

# Clock arrival at each register and macro clock pin, midway between early and late, by clock,
# corner and kind of sink. Clock gates are left out, since they are no sinks of the tree.
proc report_clock_arrivals {file} {
  set macros [::clock_arrival::macros]
  set arrivals [::clock_arrival::latencies {sg13g2_slgcp_1}]
  set report [open $file w]
  puts $report [format "%-10s %-6s %-8s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns spread_ns]
  dict for {clock pins} $arrivals {
    set groups [dict create]
    dict for {pin corners} $pins {
      set master [[[$pin instance] cell] name]
      set kind [expr {$master in $macros ? "macros" : "flops"}]
      dict for {corner seconds} $corners {
        dict lappend groups [list $corner $kind] $seconds
        dict lappend groups [list $corner all] $seconds
      }
    }
    foreach key [lsort [dict keys $groups]] {
      set values [dict get $groups $key]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-10s %-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock {*}$key [llength $values] \
        [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
    }
  }
  close $report
}
