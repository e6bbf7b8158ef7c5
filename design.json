{
  "top": "waialeale",
  "files": [
    "rtl/waialeale_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/smp_buffer.sv",
    "rtl/prefix_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/sf_mul.sv",
    "rtl/sf_add.sv",
    "rtl/chol_stream.sv",
    "rtl/chol_solver.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_llr.sv",
    "rtl/trellis.sv",
    "rtl/soft_out.sv",
    "rtl/ring_node.sv",
    "rtl/pass_seq.sv",
    "rtl/waialeale.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "waialeale_tb",
    "files": [
      "tb/waialeale_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense +seed=2",
      "+test=late_strobe,slot_edges +seed=3",
      "+test=errors +seed=4",
      "+test=zeros_sat +seed=5",
      "+test=extremes +seed=12",
      "+test=stalls +seed=6",
      "+test=overrun +seed=11",
      "+test=registers +seed=7 +verilator+rand+reset+2",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=reset_sweep +seed=10 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/waialeale.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
