{
  "top": "dsf_top",
  "files": [
    "rtl/dsf_pkg.sv",
    "rtl/dsf_sram_256x64.sv",
    "rtl/dsf_sram_256x16.sv",
    "rtl/dsf_sram_256x32.sv",
    "rtl/dsf_sram_64x64.sv",
    "rtl/dsf_clock_gate.sv",
    "rtl/dsf_sync.sv",
    "rtl/dsf_reset_sync.sv",
    "rtl/dsf_free_list.sv",
    "rtl/dsf_cell_bank.sv",
    "rtl/dsf_queue_store.sv",
    "rtl/dsf_queue_table.sv",
    "rtl/dsf_scheduler.sv",
    "rtl/dsf_enqueue.sv",
    "rtl/dsf_dequeue.sv",
    "rtl/dsf_queue_manager.sv",
    "rtl/dsf_crc8.sv",
    "rtl/dsf_realign.sv",
    "rtl/dsf_mpcp_buffer.sv",
    "rtl/dsf_builder.sv",
    "rtl/dsf_tx_fifo.sv",
    "rtl/dsf_crc32.sv",
    "rtl/dsf_line_tx.sv",
    "rtl/dsf_local_time.sv",
    "rtl/dsf_line_regs.sv",
    "rtl/dsf_stats.sv",
    "rtl/dsf_core_regs.sv",
    "rtl/dsf_reg_bridge.sv",
    "rtl/dsf_ahb_slave.sv",
    "rtl/dsf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "clk_line",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsf_tb",
    "files": [
      "tb/dsf_tb_pkg.sv",
      "tb/dsf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/dsf_traffic.hex",
      "tests/cases/dsf_mpcp.hex",
      "tests/cases/dsf_gatelimit.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus +virus_reset_after=985",
      "+test=mixed",
      "+test=mpcp",
      "+test=registers",
      "+test=resets",
      "+test=bridge +bridge_steps=38",
      "+test=disable",
      "+test=timeload",
      "+test=traffic +seed=1",
      "+test=queue",
      "+test=gatelimit",
      "+test=virus_valid"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
