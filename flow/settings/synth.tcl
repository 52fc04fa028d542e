# the kit's own slow Liberty for mapping
set synth_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ABC maps for delay with this script, without its fanout buffers, which placement rebuilds
set abc_script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}
set abc_period_ps 8316
set abc_driver sg13g2_buf_4
set abc_load 6.0

set planned_instances 31000

# registers kept apart from equal ones, as yosys selections of the wires they drive
set kept_registers {}

product_settings synth
