source /opt/signoff/sdc.tcl

# Functional use holds scan_mode and scan_en low, which selects the functional clock at every test mux.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# core clock: the chip's 8.316 ns, or the period and crossing bound that a mode file of the
# 132 MHz speed grade sets before it sources this one
if {![info exists core_period]} { set core_period 8.316 }
if {![info exists crossing_bound]} { set crossing_bound 8.0 }
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set core_arrival [at_mean_arrival clk_core]

# cluster bus
set cluster_ports [get_ports {clu_data[*] clu_valid[*] clu_ovf clu_strobe}]
set_input_delay {*}$core_arrival -max 3.3 $cluster_ports
set_input_delay {*}$core_arrival -min 0.0 $cluster_ports

# fast commands
set command_ports [get_ports {fc_l1a fc_bcr fc_ecr}]
set_input_delay {*}$core_arrival -max 4.5 $command_ports
set_input_delay {*}$core_arrival -min 0.0 $command_ports

# crossing tag and command phase
set tag_ports [get_ports {xtag[*] fc_phase}]
set_output_delay {*}$core_arrival -max 3.3 $tag_ports
set_output_delay {*}$core_arrival -min 0.0 $tag_ports

# APB clock
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set apb_arrival [at_mean_arrival pclk]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_arrival -max 22.5 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 22.5 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# readout clocks
create_clock -name clk_rd640 -period 12.475 [get_ports clk_rd640]
create_clock -name clk_rd320 -period 24.95 [get_ports clk_rd320]
set readout_uncertainty [dict create clk_rd640 0.375 clk_rd320 0.75]
set_clock_uncertainty -setup [dict get $readout_uncertainty clk_rd640] [get_clocks clk_rd640]
set_clock_uncertainty -setup [dict get $readout_uncertainty clk_rd320] [get_clocks clk_rd320]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_rd640 clk_rd320}]

# The rate that is not selected is cut where its gate's output enters the OR, so that one clock
# reaches the readout tree. The enables stay free, so the gating checks of both gates stay timed.
# A clock stopped by set_sense at the gate output went on as data and reached the readout registers.
set_disable_timing -from $stopped_input -to X [get_cells u_switch.u_or]

# scan_mode low selects the switch at the readout test mux, but the mux cell's data arcs carry no
# condition on its select, so the test input (clk_rd640 before the switch) is cut here.
set_disable_timing -from A1 -to X [get_cells u_ro_tmux.u_cell]

# forwarded readout clock
create_generated_clock -name ro_clk -source [get_ports $readout_clock] -master_clock [get_clocks $readout_clock] \
  -divide_by 1 [get_ports ro_clk]
set_clock_uncertainty -setup [dict get $readout_uncertainty $readout_clock] [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_clk]
set link_arrival [at_mean_arrival ro_clk]

# link
set link_ports [get_ports {ro_data[*] ro_k}]
set_output_delay {*}$link_arrival -max $link_output_delay $link_ports
set_output_delay {*}$link_arrival -min 0.0 $link_ports

# Every signal between these clocks passes a two-flop synchronizer, or is held stable while a
# synchronized handshake moves it, so the crossings are bounded in length and not timed for hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rd640 clk_rd320}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_rd640 clk_rd320}] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rd640 clk_rd320}]
set_false_path -hold -from [get_clocks {clk_rd640 clk_rd320}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The resets are asserted asynchronously and released through reset synchronizers, so only their
# length is bounded.
set reset_ports [get_ports {rst_core_n rst_rd_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The scan inputs carry no budget in functional use, where they are held low, so their paths are
# only bounded in length like the other asynchronous ports. The scan outputs are held low by
# scan_mode and have no path.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
