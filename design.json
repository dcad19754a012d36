{
  "top": "tmu",
  "files": [
    "rtl/tmu_sync.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sram_a.sv",
    "rtl/tmu_sram_b.sv",
    "rtl/tmu_sram_w.sv",
    "rtl/tmu_cdc.sv",
    "rtl/tmu_ahb_regs.sv",
    "rtl/tmu_sequencer.sv",
    "rtl/tmu_bf16_add.sv",
    "rtl/tmu_bf16_mul.sv",
    "rtl/tmu_gather_build.sv",
    "rtl/tmu_gather_stream.sv",
    "rtl/tmu_key_norm.sv",
    "rtl/tmu_merge.sv",
    "rtl/tmu_merge_divide.sv",
    "rtl/tmu_merge_feed.sv",
    "rtl/tmu_merge_lane.sv",
    "rtl/tmu_merge_request.sv",
    "rtl/tmu_merge_size.sv",
    "rtl/tmu_rnorm_table.sv",
    "rtl/tmu_row_max.sv",
    "rtl/tmu_sim_array.sv",
    "rtl/tmu_sim_compress.sv",
    "rtl/tmu_sim_lane.sv",
    "rtl/tmu_topr.sv",
    "rtl/tmu_edge_count.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "hclk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_tb_act.sv",
      "tb/tmu_tb_ahb.sv",
      "tb/tmu_tb_gather.sv",
      "tb/tmu_tb_keys.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=extremes",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=handshakes +seed=3 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=handshakes +seed=4",
      "+test=regs",
      "+test=threshold +seed=5",
      "+test=eligible +seed=6",
      "+test=key_irq +seed=7 +verilator+rand+reset+2 +verilator+seed+14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tmu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
