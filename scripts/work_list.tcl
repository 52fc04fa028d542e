# Setup slack of every endpoint under SLACK_MAX ns of a routed database in one mode at the slow
# corner, with its startpoint and clocks, one line an endpoint (REPORT). The mode file is the
# product's (PRODUCT), so that one database can be read at release 2.0's clk_core and at the
# speed grade's.
source flow/settings/common.tcl
set_thread_count 4

set mode $::env(MODE)
set database $::env(DATABASE)
set corner slow
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 2.0}]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram/lef/$master.lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
read_spef [string map [list CORNER $corner] $::env(SPEF)]

set clock [expr {$mode eq "scan_shift" ? "scan_clk" : "clk_core"}]
set clock_period [sta::time_sta_ui [[sta::find_clock $clock] period]]
set report [open $::env(REPORT) w]
puts $report "# $mode $corner $clock [format %.3f $clock_period] ns $database"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $report [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path_end slack] [get_full_name $end] \
    [get_full_name $start] $start_clock $end_clock]
  incr count
}
puts $report "# end $count"
close $report
puts "work_list: $mode $corner $clock [format %.3f $clock_period] ns, $count endpoints under $slack_max ns"
