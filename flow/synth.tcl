yosys -import
source flow/settings/common.tcl
source flow/settings/synth.tcl
package require json

set build $::env(BUILD)
file mkdir $build/reports
set rtl_files $::env(RTL_FILES)

read_liberty -lib $synth_lib
foreach master $macro_masters {
  read_liberty -lib $sram/lib/${master}_slow_1p08V_125C.lib
}

# every instance becomes a module of its own, named after its path, so cells can be counted per unit
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# registers that synthesis must not merge with equal ones
if {[llength $kept_registers]} {
  yosys proc
  foreach wire $kept_registers {
    yosys setattr -set keep 1 $wire %ci1 {*/t:$dff} %i
  }
}

synth -top $design
opt_clean -purge

set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt

# Registers keep the names of the signals they drive. The few that drive no named signal (recoded
# state machines) are numbered, so that they still carry their unit's name after flattening.
splitnets
yosys rename -wire -suffix _reg t:sg13g2_df* t:sg13g2_dl*
yosys rename -enumerate -pattern register_% t:sg13g2_df* t:sg13g2_dl*

setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
abc -script $abc_script -liberty $synth_lib {*}$dont_use_args -constr $constraints -D $abc_period_ps
opt_clean -purge

# cells per module, which is per instance here
tee -q -o $build/reports/synth_stat.json stat -json -liberty $synth_lib
tee -q -o $build/reports/synth_stat.txt stat -liberty $synth_lib

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $build/reports/synth_flat.txt stat -liberty $synth_lib

# cells per unit, with ABC's buffers apart, since the floorplan removes them
set stat [json::json2dict [read [open $build/reports/synth_stat.json]]]
set units {}
dict for {module figures} [dict get $stat modules] {
  if {![regexp [string cat {\$} $design {\.([^.]+)}] $module -> instance]} continue
  regsub {^g_slice\[\d+\]$} $instance bank_slice instance
  set buffers 0
  dict for {type count} [dict get $figures num_cells_by_type] {
    if {[string match sg13g2_buf_* $type]} { incr buffers $count }
  }
  dict update units $instance counts {
    lassign [expr {[info exists counts] ? $counts : {0 0 0}}] cells area buffered
    set local [expr {[dict get $figures num_cells] - [dict get $figures num_submodules] - $buffers}]
    set local_area [expr {[dict exists $figures area] ? [dict get $figures area] : 0}]
    set counts [list [expr {$cells + $local}] [expr {$area + $local_area}] [expr {$buffered + $buffers}]]
  }
}
set total {0 0 0}
set file [open $build/reports/synth_units.txt w]
puts $file [format "%-12s %8s %10s %8s" unit cells area_um2 buffers]
foreach {unit counts} [lsort -stride 2 -index {1 0} -integer -decreasing $units] {
  puts $file [format "%-12s %8d %10.0f %8d" $unit {*}$counts]
  set total [lmap sum $total value $counts {expr {$sum + $value}}]
}
puts $file [format "%-12s %8d %10.0f %8d" total {*}$total]
puts $file "planned placed instances $planned_instances"
close $file
puts [read [open $build/reports/synth_units.txt]]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.part
file rename -force $build/1_synth.v.part $build/1_synth.v
