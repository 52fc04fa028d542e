source flow/settings/common.tcl

# clock-pin slew at the typical corner, worst pin of each tree
set database $::env(DATABASE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_640"}]
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typical_libs $sram/lib/${master}_typ_1p20V_25C.lib
}

foreach lib $typical_libs {
  if {![file exists $lib]} { error "clock_slew: $lib does not exist" }
}
if {![file exists $database]} { error "clock_slew: $database does not exist" }
set corner_libs(typ) $typical_libs
set ::env(CORNERS) typ
if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/flow }
source flow/common.tcl
read_db $database
set ::clock_tree_built 1
read_mode $mode

# Routed databases are read with their extracted parasitics (SPEF), others with placement estimates.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  set_wire_estimates
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set worst [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  set slew [expr {max($slew, [get_property $pin slew_max_fall])}]
  set tree [tree_of [sta::sta_to_db_pin $pin]]
  incr count
  if {![dict exists $worst $tree] || $slew > [lindex [dict get $worst $tree] 0]} {
    dict set worst $tree [list $slew [get_full_name $pin]]
  }
}
if {$count == 0} { error "clock_slew: no register clock pin found" }

puts "clock_slew: $database, $mode at typical, parasitics: $parasitics"
puts [format "%-12s %9s  %s" tree slew_ps pin]
dict for {tree entry} $worst {
  lassign $entry slew name
  puts [format "%-12s %9.1f  %s" $tree [expr {$slew * 1000}] $name]
}
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 150}]
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit * 0.8} {
    puts [format "  %.1f ps %s" $slew [get_full_name $pin]]
    incr over
  }
}
puts "clock_slew: $over of $count clock pins above 80% of $limit ps"
