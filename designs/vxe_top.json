{
  "top": "vxe_top",
  "files": [
    "rtl/vxe_pkg.sv",
    "rtl/vxe_cfg_core.sv",
    "rtl/vxe_cfg_slave.sv",
    "rtl/vxe_clock_gate.sv",
    "rtl/vxe_collector.sv",
    "rtl/vxe_distributor.sv",
    "rtl/vxe_divider.sv",
    "rtl/vxe_ingest.sv",
    "rtl/vxe_lane.sv",
    "rtl/vxe_lane_cfg.sv",
    "rtl/vxe_lane_fifo.sv",
    "rtl/vxe_linear.sv",
    "rtl/vxe_mean_fifo.sv",
    "rtl/vxe_reset_sync.sv",
    "rtl/vxe_scan.sv",
    "rtl/vxe_scatter.sv",
    "rtl/vxe_segmax.sv",
    "rtl/vxe_skid_buffer.sv",
    "rtl/vxe_sram_256x64.sv",
    "rtl/vxe_station.sv",
    "rtl/vxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxe_top_tb",
    "files": [
      "tb/vxe_model_pkg.sv",
      "tb/vxe_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=dense",
      "+test=frames",
      "+test=config",
      "+test=backpressure",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vxe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "vxe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxe_top/config.mk",
    "sdc": [
      "constraints/vxe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
