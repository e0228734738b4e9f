{
  "top": "ortho_engine",
  "files": [
    "rtl/ore_sync.sv",
    "rtl/ore_reset_sync.sv",
    "rtl/ore_clock_gate.sv",
    "rtl/ore_sram_256x48.sv",
    "rtl/ore_sram_256x64.sv",
    "rtl/ore_regs.sv",
    "rtl/ore_coef_file.sv",
    "rtl/ore_seq.sv",
    "rtl/ore_norm.sv",
    "rtl/ore_mac_lane.sv",
    "rtl/ore_div.sv",
    "rtl/ore_rpc.sv",
    "rtl/ore_strip.sv",
    "rtl/ore_out_fifo.sv",
    "rtl/ore_resamp.sv",
    "rtl/ortho_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_hk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ortho_engine_tb",
    "files": [
      "model/ore_model.sv",
      "tb/ore_tb_memory.sv",
      "tb/ore_tb_dem_cache.sv",
      "tb/ore_tb_compressor.sv",
      "tb/ortho_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=refetch",
      "+test=jumps",
      "+test=edges",
      "+test=backpressure",
      "+test=tiles",
      "+test=wide",
      "+test=images",
      "+test=registers",
      "+test=resets",
      "+test=handshake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ore_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": 40
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
