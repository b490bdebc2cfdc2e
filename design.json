{
  "top": "shiraz_bdp",
  "files": [
    "rtl/bdp_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/test_mux.sv",
    "rtl/tile/bdp_tile.sv",
    "rtl/tile/tile_acc.sv",
    "rtl/tile/tile_booth.sv",
    "rtl/tile/tile_colbuf.sv",
    "rtl/tile/tile_csa_tree.sv",
    "rtl/tile/tile_float_add.sv",
    "rtl/tile/tile_float_mul.sv",
    "rtl/tile/tile_float_norm.sv",
    "rtl/tile/tile_float_round.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_memif.sv",
    "rtl/tile/tile_normrot.sv",
    "rtl/tile/tile_normrot_convert.sv",
    "rtl/tile/tile_normrot_mul.sv",
    "rtl/tile/tile_normrot_recip_table.sv",
    "rtl/tile/tile_normrot_rsqrt_table.sv",
    "rtl/tile/tile_normrot_seed.sv",
    "rtl/tile/tile_normrot_upd.sv",
    "rtl/tile/tile_norms.sv",
    "rtl/tile/tile_refbuf.sv",
    "rtl/tile/tile_seq.sv",
    "rtl/tile/tile_wb.sv",
    "rtl/top/bank_port.sv",
    "rtl/top/chan_feeder.sv",
    "rtl/top/csr_port.sv",
    "rtl/top/csr_regs.sv",
    "rtl/top/job_dispatch.sv",
    "rtl/top/shiraz_bdp.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/wgt_gather.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiraz_bdp_tb",
    "files": [
      "tb/shiraz_bdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=six_sweeps",
      "+test=corner_values",
      "+test=sweep_limits",
      "+test=parallel_layers",
      "+test=malformed",
      "+test=idle_values",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "bdp_tile"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/shiraz_bdp_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/bdp_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_max_job_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Shiraz-BDP requirements",
      "Shiraz-BDP architecture plan"
    ]
  }
}
