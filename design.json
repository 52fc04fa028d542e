{
  "top": "icecap_l1b",
  "files": [
    "rtl/icecap_l1b_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_switch.sv",
    "rtl/bank_sram.sv",
    "rtl/table_sram.sv",
    "rtl/fifo_sram.sv",
    "rtl/slot_sequencer.sv",
    "rtl/intake.sv",
    "rtl/ring_writer.sv",
    "rtl/bank_slice.sv",
    "rtl/pointer_table.sv",
    "rtl/trigger_match.sv",
    "rtl/read_gather.sv",
    "rtl/packet_builder.sv",
    "rtl/readout_fifo.sv",
    "rtl/readout_tx.sv",
    "rtl/apb_slave.sv",
    "rtl/status_counters.sv",
    "rtl/config_regs.sv",
    "rtl/icecap_l1b.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_rd640",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_rd320",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icecap_l1b_tb",
    "files": [
      "tb/l1b_model.sv",
      "tb/icecap_l1b_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate_switch",
      "+test=core_reset",
      "+test=readout_reset",
      "+test=apb_reset",
      "+test=apb_order",
      "+test=ecc",
      "+test=ecc_banks",
      "+test=queue",
      "+test=orbit",
      "+test=ring_full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_640.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
