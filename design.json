{
  "top": "dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc.sv",
    "rtl/dsc_axi_rd.sv",
    "rtl/dsc_blend.sv",
    "rtl/dsc_cdc_fifo.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_cmd.sv",
    "rtl/dsc_cordic.sv",
    "rtl/dsc_fill.sv",
    "rtl/dsc_interp.sv",
    "rtl/dsc_lookup.sv",
    "rtl/dsc_map.sv",
    "rtl/dsc_out.sv",
    "rtl/dsc_rdpath.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_ring.sv",
    "rtl/dsc_scan.sv",
    "rtl/dsc_sched.sv",
    "rtl/dsc_sram.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_window.sv",
    "rtl/dsc_xing_core.sv",
    "rtl/dsc_xing_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "axi_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "tb/axi_slave.sv",
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +core_ns=7.5",
      "+test=envelope",
      "+test=random1 +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random2 +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_core",
      "+test=back_to_back",
      "+test=back_to_back +axi_ns=5",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring_edges",
      "+test=corners_r1_1",
      "+test=formats"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_voxel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
