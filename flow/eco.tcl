source flow/common.tcl
source flow/settings/eco.tcl
source flow/settings/route.tcl

# One mode a session, as in the repair after the tree. The parasitics are those of the input
# database, extracted in a session of their own.
set mode $::env(MODE)
set input $::env(INPUT)
read_db $build/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode $mode
foreach corner $corners {
  read_spef -corner $corner $build/${input}_$corner.spef
}

# wire estimates for the nets that the repair adds or changes
set_wire_estimates

proc slacks {} {
  return [format "setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "eco $mode: before, [slacks]"

# connections and places of every net, to find the ones that the repair touches
proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}

# Drivers of nets whose slew or capacitance comes within the margin of its limit at the slow
# corner, from the extracted parasitics. The resizer reads its own wire estimates, which miss
# some of these, such as a long wire from a small buffer to an SRAM pin.
proc drivers_near_limit {fraction} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 100000000 -scenes slow -digits 5
  set text [sta::redirect_string_end]
  set drivers {}
  set number {-?[0-9.]+}
  foreach line [split $text \n] {
    if {![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number) \\((MET|VIOLATED)\\)$" $line -> name limit value]} continue
    if {$limit <= 0 || $value < $fraction * $limit || [string first / $name] < 0} continue
    set pin [get_pins $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

# the next drive strength of the driver's cell, if the library has one that may be used
proc next_size {inst_name} {
  global dont_use
  set master [get_property [get_cells $inst_name] ref_name]
  if {![regexp {^(.+)_(\d+)$} $master -> base size]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {![regexp {_(\d+)$} $name -> other] || $other <= $size || $name in $dont_use} continue
    if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $name] }
  }
  return [lindex $best 1]
}

# Nets whose extracted parasitics do not join every load, which the router's own check passes.
# One spare tie net of the eight-bank block came out so, and its wire is routed again.
proc split_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {[regexp {^Found } $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> pin]} {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
  }
  return [lsort -unique $nets]
}

# macro outputs whose load comes within the fraction of the pin's capacitance limit at slow
proc macro_outputs_near_limit {fraction} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 100000000 -scenes slow -digits 5
  set text [sta::redirect_string_end]
  set pins {}
  set number {-?[0-9.]+}
  foreach line [split $text \n] {
    if {![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number) \\((MET|VIOLATED)\\)$" $line -> name limit value]} continue
    if {$limit <= 0 || $value < $fraction * $limit || [string first / $name] < 0} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} continue
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend pins $name
  }
  return [lsort -unique $pins]
}

set split [split_nets]
puts "eco $mode: [llength $split] nets with parasitics that miss a load"
set near_limit [drivers_near_limit $electrical_fraction]
set over_limit [drivers_near_limit 1.0]
set macro_outputs [macro_outputs_near_limit $electrical_fraction]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco $mode: $electrical slew and capacitance misses, [llength $near_limit] drivers above [expr {round($electrical_fraction * 100)}]% of a limit"
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin] || [sta::worst_slack_cmd min] < 0 || $electrical || [llength $near_limit]
    || [llength $macro_outputs] || [llength $split]} {
  set before [net_terms]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set_dont_use $dont_use
  repair_design -cap_margin $cap_margin
  set resized 0
  foreach name $near_limit {
    set cell [next_size $name]
    if {$cell eq ""} continue
    replace_cell $name $cell
    incr resized
  }

  # A delay cell of the hold repair has no larger size. Where one drives a wire beyond a limit,
  # a buffer beside it takes over the wire. An SRAM output over a limit is left to repair_design.
  set buffered 0
  foreach name $over_limit {
    if {[next_size $name] ne "" || [[[sta::sta_to_db_inst [get_cells $name]] getMaster] isBlock]} continue
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    insert_buffer -buffer_cell $drive_buffer -net [get_full_name [get_nets -of_objects $output]] -load_pins $loads \
      -buffer_name eco_${mode}_drive_$buffered -net_name eco_${mode}_driven_$buffered
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    [sta::sta_to_db_inst $buffer] setLocation {*}[[sta::sta_to_db_inst [get_cells $name]] getLocation]
    incr buffered
  }
  puts "eco $mode: $resized drivers near a limit sized up, $buffered delay cells over a limit buffered"

  # An SRAM output near its limit gets a buffer at the pin, which takes over the wire. The resizer
  # reads its own wire estimates there and left such outputs up to 6% over at sign-off, which
  # counts the antenna diodes too.
  set buffered 0
  foreach name $macro_outputs {
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $drive_buffer -net [get_full_name $net] -load_pins $loads \
      -buffer_name eco_${mode}_macro_drive_$buffered -net_name eco_${mode}_macro_driven_$buffered
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    [sta::sta_to_db_inst $buffer] setLocation $x $y
    incr buffered
  }
  puts "eco $mode: $buffered macro outputs near a limit buffered"

  # The router joins a split net the same way again, so its driver, a tie cell where this was
  # seen, is moved to a free place at least four sites away before the net is routed anew.
  set moved {}
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  foreach name $split {
    foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      foreach sites {4 -4 8 -8 12 -12 16 -16} {
        set left [expr {[$box xMin] + $sites * $site_width}]
        set free [expr {$left >= [$core xMin] && $left + $width <= [$core xMax]}]
        foreach other [expr {$free ? [$block getInsts] : {}}] {
          set other_box [$other getBBox]
          if {$other ne $inst && [$other_box xMin] < $left + $width && [$other_box xMax] > $left
              && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setLocation $left [$box yMin]
          lappend moved [$inst getName]
          puts "eco $mode: [$inst getName] of split net $name moved $sites sites"
          break
        }
      }
    }
  }

  # Buffer removal crashed the resizer (signal 11 in stitchTrees) on a routed eight-bank
  # database, so the routed repair only sizes and buffers.
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin

  # Unchanged cells stay where they are, and only new or resized ones are legalized.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # The antenna diodes sit closer to their neighbours than the padding of placement, so the
  # new cells are legalized without it.
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $build/reports/eco_placement.rpt

  # wires of every net whose pins changed or moved are routed again
  set rerouted 0
  dict for {name pins} [net_terms] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $split} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_supplies
  detailed_route -output_drc $build/reports/eco_${mode}_drc.rpt -verbose 1
  puts "eco $mode: $rerouted nets routed again"

  # Rerouted long nets can break antenna rules again.
  if {![repair_routed_antennas $diode_cell $antenna_margin $fill_cells $build/reports/eco_${mode}_antennas.rpt 3]} {
    error "eco $mode: antenna repair stopped"
  }
}

global_connect
check_supplies
write_stage $::env(OUTPUT)
