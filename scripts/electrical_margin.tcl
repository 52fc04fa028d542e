set ::env(CORNERS) slow
source flow/common.tcl

set database $::env(DATABASE)
set parasitics $::env(SPEF)
foreach file [list $database $parasitics] {
  if {![file isfile $file]} {
    error "electrical_margin: $file does not exist"
  }
}

read_db $database
set block [ord::get_db_block]

proc pin_of {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [sta::get_port_pin [get_ports $name]]
}
set ::clock_tree_built 1
read_mode func_640

# parasitics of this design, on every net that has a load
set channel [open $parasitics]
set design ""
while {[gets $channel line] >= 0 && $design eq ""} {
  regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design
}
close $channel
if {$design ne [$block getName]} {
  error "electrical_margin: $parasitics is of design '$design', the database holds [$block getName]"
}
sta::redirect_string_begin
read_spef -corner slow $parasitics
set log [sta::redirect_string_end]
puts -nonewline $log
set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
if {[llength $warnings]} {
  error "electrical_margin: $parasitics does not match $database, [llength $warnings] warnings"
}

# Drivers without a load (unused SRAM outputs, the tree builder's dummy loads) carry no
# parasitics and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $log]} {
  error "electrical_margin: no parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $log \n] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [pin_of $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "electrical_margin: [llength $unannotated] loaded drivers have no parasitics in $parasitics, such as [lindex $unannotated 0]"
}

# Every checked pin, not only the violators, with the limit that the timer applies to it from
# Liberty or the SDC.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 100000000 -scenes slow -digits 5
set text [sta::redirect_string_end]

set rows {}
set checked [dict create slew 0 cap 0]
set kind ""
foreach line [split $text \n] {
  if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
  if {$line eq "max slew"} {
    set kind slew
    continue
  }
  if {$line eq "max capacitance"} {
    set kind cap
    continue
  }
  set number {-?[0-9.]+}
  if {$kind eq "" || ![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number) \\((MET|VIOLATED)\\)$" $line -> name limit value]} {
    error "electrical_margin: unparsed line in report_check_types: $line"
  }
  if {$limit <= 0} {
    error "electrical_margin: $name has a $kind limit of $limit"
  }
  dict incr checked $kind
  set percent [expr {100.0 * $value / $limit}]
  if {$percent > 80.0} {
    lappend rows [list $percent $kind $name $value $limit]
  }
}
dict for {kind count} $checked {
  if {$count == 0} {
    error "electrical_margin: report_check_types listed no $kind check"
  }
}

# Sign-off counts the antenna diodes into a net's load, so the diodes of each net are shown.
proc diodes_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set units [dict create slew [expr {1e-12 / [sta::unit_scale time]}] cap [expr {1e-15 / [sta::unit_scale capacitance]}]]
set lines {}
lappend lines "electrical margin of $database with $parasitics, func_640 at slow"
lappend lines "Pins above 80% of their slew limit and drivers above 80% of their capacitance limit, slew in ps and capacitance in fF."
lappend lines ""
lappend lines [format "%7s %-5s %9s %9s %-5s %6s  %s" percent kind value limit clock diodes "pin (net)"]
set counts [dict create slew 0 cap 0]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row percent kind name value limit
  set pin [pin_of $name]
  set net [get_nets -of_objects $pin]
  set scale [dict get $units $kind]
  lappend lines [format "%7.1f %-5s %9.1f %9.1f %-5s %6d  %s (%s)" $percent $kind [expr {$value / $scale}] [expr {$limit / $scale}] \
    [expr {[sta::is_clock $pin] ? "yes" : "no"}] [diodes_on [sta::sta_to_db_net $net]] $name [get_full_name $net]]
  dict incr counts $kind
}
lappend lines ""
lappend lines "electrical_margin: [llength $rows] above 80% ([dict get $counts slew] slew of [dict get $checked slew] pins,\
 [dict get $counts cap] capacitance of [dict get $checked cap] drivers)"
puts [join $lines \n]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set file [open $::env(REPORT) w]
  puts $file [join $lines \n]
  close $file
}
