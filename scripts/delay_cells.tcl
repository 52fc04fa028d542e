set ::env(CORNERS) slow
source flow/common.tcl

set database $::env(DATABASE)
if {![file isfile $database]} {
  error "delay_cells: $database does not exist"
}

# A hold cell was added by the session that wrote the first checkpoint holding its name. The
# checkpoints are read from the folder of the database, up to the database's own stage.
set sessions {
  4_3_legs {}
  4_4_repair {repair scan_shift}
  4_5_repair {repair func_640}
  5_2_route {route}
  5_3_eco {eco scan_shift}
  5_4_eco {eco func_640}
  6_final {final}
}
set stage [file rootname [file tail $database]]
set position [lsearch -exact [dict keys $sessions] $stage]
if {$position < 1} {
  error "delay_cells: $database is not named after a stage from 4_4_repair on ([join [lrange [dict keys $sessions] 1 end] {, }])"
}
set earlier [lrange [dict keys $sessions] 0 [expr {$position - 1}]]

set first_seen [dict create]
foreach checkpoint $earlier {
  set file [file join [file dirname $database] $checkpoint.odb]
  if {![file isfile $file]} {
    error "delay_cells: $file is needed to tell which session added each cell, and does not exist"
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  foreach inst [[[$other getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![dict exists $first_seen $name]} {
      dict set first_seen $name $checkpoint
    }
  }
  odb::dbDatabase_destroy $other
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode func_640

# The crossings between the asynchronous clocks are bounded by set_max_delay, so the timer's
# search for a common period of each pair is of no interest here.
suppress_message STA 1010
set_wire_estimates
estimate_parasitics -placement

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ns {value} {
  if {[finite $value]} {
    return [format %.3f $value]
  }
  return -
}

# cells by name
set clock_prefixes {scan_leg_delay_ gate_delay_ switch_delay_ delaybuf_ clkbuf_ ro_clk_duty_}
set hold_cells {}
set clock_cells [dict create]
set other_delays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set prefix ""
  foreach candidate $clock_prefixes {
    if {[string match $candidate* $name]} { set prefix $candidate }
  }
  if {$prefix ne ""} {
    dict lappend clock_cells [string trimright $prefix _] $inst
  } elseif {[string match hold* $name]} {
    lappend hold_cells $inst
  } elseif {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    lappend other_delays $inst
  }
}
if {![llength $hold_cells]} {
  error "delay_cells: $database holds no hold cell"
}

# A cell behind an input port's buffer serves the port, whatever it reaches.
proc port_ahead {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

# class of every hold cell by the endpoints that its output reaches
set cells [dict create]
foreach inst $hold_cells {
  set name [$inst getName]
  set output [get_pins $name/X]
  set kinds {}
  set places {}
  foreach pin [sta::find_fanout_pins [list $output] 1 1 0 0 1 1] {
    if {[$pin is_top_level_port]} {
      lappend kinds ports
      lappend places [regsub {\[\d+\]$} [get_full_name $pin] {[*]}]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend kinds sram
      lappend places [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {[*]}]
      continue
    }
    lappend kinds [expr {[[$iterm getMTerm] getName] eq "SCD" ? "scan" : "functional"}]
    lappend places [regsub {[./].*$} [get_full_name $pin] {}]
  }
  set kinds [lsort -unique $kinds]
  set port [port_ahead $inst]
  if {$port ne ""} {
    set kinds ports
    set places [list [regsub {\[\d+\]$} $port {[*]}]]
  }
  set session [dict get $sessions [expr {[dict exists $first_seen $name] ? [dict get $first_seen $name] : $stage}]]
  if {[llength $kinds] == 0} {
    set class "no endpoint"
  } elseif {[llength $kinds] > 1} {
    set class "shared ([join $kinds {, }])"
  } elseif {$kinds eq "scan"} {
    set class [expr {[string match *scan_shift $session] ? "scan, shift session" : "scan, functional session"}]
  } else {
    set class [dict get {functional functional sram "SRAM pins" ports ports} $kinds]
  }

  set edge [get_timing_edges -from [get_pins $name/A] -to $output]
  set delay [expr {([get_property $edge delay_max_rise] + [get_property $edge delay_max_fall]) / 2.0}]
  dict set cells $name [dict create inst $inst class $class session $session delay $delay \
    setup [get_property $output slack_max] hold [get_property $output slack_min] places [lsort -unique $places]]
}

# chains: each cell's hold cell in front and behind
set ahead [dict create]
set behind [dict create]
dict for {name cell} $cells {
  set driver [driver_of [[[dict get $cell inst] findITerm A] getNet]]
  if {$driver ne "" && [dict exists $cells [[$driver getInst] getName]]} {
    dict set ahead $name [[$driver getInst] getName]
  }
  foreach iterm [[[[dict get $cell inst] findITerm X] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $cells $load]} {
      dict lappend behind $name $load
    }
  }
}

proc chain_behind {name} {
  global behind cells
  set best {}
  set best_delay -1
  if {[dict exists $behind $name]} {
    foreach load [dict get $behind $name] {
      set chain [chain_behind $load]
      set delay [chain_delay $chain]
      if {$delay > $best_delay} {
        set best $chain
        set best_delay $delay
      }
    }
  }
  return [linsert $best 0 $name]
}

proc chain_delay {chain} {
  global cells
  return [tcl::mathop::+ 0.0 {*}[lmap name $chain {dict get $cells $name delay}]]
}

proc chain_through {name} {
  global ahead
  set front {}
  set cell $name
  while {[dict exists $ahead $cell]} {
    set cell [dict get $ahead $cell]
    set front [linsert $front 0 $cell]
  }
  return [concat $front [chain_behind $name]]
}

proc path_ends {pin delay} {
  set path_end [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
  if {$path_end eq ""} {
    return [list - "none in func_640"]
  }
  set start ""
  foreach step [lreverse [[$path_end path] pins]] {
    if {$start ne "" && ![sta::is_clock $step]} break
    set start $step
  }
  return [list [sta::time_sta_ui [$path_end slack]] "[get_full_name $start] -> [get_full_name [$path_end pin]]"]
}

# table
set found [lsort -unique [lmap {name cell} $cells {dict get $cell session}]]
set session_names [lmap session [dict values $sessions] {expr {$session in $found ? $session : [continue]}}]
set classes [dict create]
dict for {name cell} $cells {
  dict lappend classes [dict get $cell class] $name
}
set order {functional "scan, functional session" "scan, shift session" "SRAM pins" ports}
foreach class [lsort [dict keys $classes]] {
  if {$class ni $order} { lappend order $class }
}

set lines {}
lappend lines "delay cells of $database"
lappend lines "Slack is taken at the slow corner in func_640 with placement parasitics."
lappend lines "no_hold counts the cells that no hold check of func_640 passes through."
lappend lines ""
set heading [format "%-28s %6s %9s" class count area_um2]
foreach session $session_names {
  append heading [format " %17s" $session]
}
lappend lines "$heading [format "%9s %8s" setup_ns no_hold]"

set total_count 0
set total_area 0.0
foreach class $order {
  set names [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set area 0.0
  set worst ""
  set unchecked 0
  set by_session [dict create]
  foreach name $names {
    set cell [dict get $cells $name]
    set area [expr {$area + [area_of [dict get $cell inst]]}]
    dict incr by_session [dict get $cell session]
    set slack [dict get $cell setup]
    if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    if {![finite [dict get $cell hold]]} {
      incr unchecked
    }
  }
  set row [format "%-28s %6d %9.1f" $class [llength $names] $area]
  foreach session $session_names {
    append row [format " %17d" [expr {[dict exists $by_session $session] ? [dict get $by_session $session] : 0}]]
  }
  lappend lines "$row [format "%9s %8d" [ns $worst] $unchecked]"
  incr total_count [llength $names]
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "%-28s %6d %9.1f" "hold cells" $total_count $total_area]
set masters [dict create]
dict for {name cell} $cells {
  dict incr masters [[[dict get $cell inst] getMaster] getName]
}
lappend lines "hold cell masters: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {expr {"$master $count"}}] {, }]"
dict for {prefix insts} $clock_cells {
  set area [tcl::mathop::+ 0.0 {*}[lmap inst $insts {area_of $inst}]]
  lappend lines [format "%-28s %6d %9.1f" "clock ${prefix}_*" [llength $insts] $area]
}
foreach inst $other_delays {
  lappend lines "other delay cell: [$inst getName] ([[$inst getMaster] getName])"
}

# where each class ends: units, SRAM pins and ports, by the number of cells
lappend lines ""
foreach class $order {
  if {![dict exists $classes $class]} continue
  set counts [dict create]
  foreach name [dict get $classes $class] {
    foreach place [dict get $cells $name places] {
      dict incr counts $place
    }
  }
  set counts [lmap {place count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {expr {"$place $count"}}]
  lappend lines "$class: [join [lrange $counts 0 7] {, }]"
}

# longest chains through functional and shared cells
foreach class $order {
  if {![dict exists $classes $class] || !($class eq "functional" || [string match shared* $class])} continue
  set chains [dict create]
  foreach name [dict get $classes $class] {
    set chain [chain_through $name]
    dict set chains $chain [chain_delay $chain]
  }
  lappend lines ""
  lappend lines "$class: the longest chains of hold cells, with the shortest and the longest path through them"
  lappend lines [format "  %8s %5s %9s  %-28s %s" delay_ns cells slack_ns chain "startpoint -> endpoint"]
  foreach {chain delay} [lrange [lsort -stride 2 -index 1 -real -decreasing $chains] 0 19] {
    set last [get_pins [lindex $chain end]/X]
    set label [expr {[llength $chain] > 1 ? "[lindex $chain 0]..[lindex $chain end]" : [lindex $chain 0]}]
    lassign [path_ends $last min] slack path
    lappend lines [format "  %8.3f %5d %9s  %-28s hold %s" $delay [llength $chain] [ns $slack] $label $path]
    lassign [path_ends $last max] slack path
    lappend lines [format "  %8s %5s %9s  %-28s setup %s" "" "" [ns $slack] "" $path]
  }
}

lappend lines ""
lappend lines "delay_cells: $total_count hold cells, [tcl::mathop::+ 0 {*}[lmap {prefix insts} $clock_cells {llength $insts}]] clock cells, [llength $other_delays] other delay cells"
puts [join $lines \n]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set file [open $::env(REPORT) w]
  puts $file [join $lines \n]
  close $file
}
