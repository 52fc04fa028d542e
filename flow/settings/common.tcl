# the eight-bank block, or with PRODUCT=l1b6 its six-bank derivative and with PRODUCT=l1b_132 its
# 132 MHz speed grade, whose settings in flow/settings/PRODUCT/ follow the eight-bank block's,
# stage by stage
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "l1b"}]
set design [dict get {l1b icecap_l1b l1b6 icecap_l1b6 l1b_132 icecap_l1b} $product]
# the mode files, constraints_dir/MODE.sdc
set constraints_dir constraints
proc product_settings {stage} {
  set file flow/settings/$::product/$stage.tcl
  if {[file exists $file]} {
    uplevel 1 [list source $file]
  }
}
set threads 8

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# slow and fast corners as sign-off reads them
set corner_libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend corner_libs(slow) $sram/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $sram/lib/${master}_fast_1p32V_m55C.lib
}

set site CoreSite
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# test mux of each clock tree, by the tree's name
set tree_roots {
  u_core_tmux.u_cell core
  u_pclk_tmux.u_cell pclk
  u_ro_tmux.u_cell readout
  u_rd640_tmux.u_cell switch_640
  u_rd320_tmux.u_cell switch_320
}

# Parasitics come from the flow platform's extraction rules, which are nominal. The slow and fast
# corners take the capacitance 12% up and down, the spread of the kit's other rule sets.
set extraction_rules $platform/IHP_rcx_patterns.rules
set capacitance_scale [dict create slow 1.12 fast 0.88]

# cut resistances in ohms as the technology LEF gives them, which setRC.tcl changes
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0}

product_settings common
