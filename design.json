{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sram_a.sv",
    "rtl/tmu_sram_b.sv",
    "rtl/tmu_sram_c.sv",
    "rtl/tmu_prefix_add.sv",
    "rtl/tmu_lane.sv",
    "rtl/tmu_lzc.sv",
    "rtl/tmu_complete.sv",
    "rtl/tmu_feeder.sv",
    "rtl/tmu_sequencer.sv",
    "rtl/tmu_tile_write.sv",
    "rtl/tmu_c_read.sv",
    "rtl/tmu_ring.sv",
    "rtl/tmu_ring_regs.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_ref_pkg.sv",
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +gating=0",
      "+test=vectors",
      "+test=ordering",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_edges",
      "+test=ring",
      "+test=accumulate",
      "+test=ring_events+dropped",
      "+test=accumulate +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
