{
  "top": "drumlin_tas",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_sync.sv",
    "rtl/tas_reset_sync.sv",
    "rtl/tas_root_gate.sv",
    "rtl/tas_regs_reset.sv",
    "rtl/tas_ring_ram.sv",
    "rtl/tas_link_fifo.sv",
    "rtl/tas_crossing.sv",
    "rtl/tas_ring.sv",
    "rtl/tas_station_sort.sv",
    "rtl/tas_station.sv",
    "rtl/tas_timer.sv",
    "rtl/tas_sector_sort.sv",
    "rtl/tas_output.sv",
    "rtl/tas_axi_slave.sv",
    "rtl/tas_regs.sv",
    "rtl/drumlin_tas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "axi_clk",
      "period_ns": 16.632,
      "target_ns": 16.632
    },
    {
      "port": "rx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drumlin_tas_tb",
    "files": [
      "tb/drumlin_tas_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=idle_wake +seed=1",
      "+test=idle_wake +seed=2",
      "+test=latency +seed=1",
      "+test=window +seed=1",
      "+test=orbit +seed=1",
      "+test=registers +seed=1",
      "+test=ring_protocol +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tas_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tas_station"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/drumlin_tas/config.mk",
    "sdc": [
      "flow/constraints/drumlin_tas.func.sdc",
      "flow/constraints/drumlin_tas.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
