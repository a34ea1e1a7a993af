{
  "top": "tas_station",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_sync.sv",
    "rtl/tas_reset_sync.sv",
    "rtl/tas_ring_ram.sv",
    "rtl/tas_link_fifo.sv",
    "rtl/tas_crossing.sv",
    "rtl/tas_ring.sv",
    "rtl/tas_station_sort.sv",
    "rtl/tas_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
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
    }
  ],
  "bench": {
    "top": "drumlin_tas_tb",
    "files": [
      "rtl/tas_regs_reset.sv",
      "rtl/tas_root_gate.sv",
      "rtl/tas_timer.sv",
      "rtl/tas_sector_sort.sv",
      "rtl/tas_output.sv",
      "rtl/tas_axi_slave.sv",
      "rtl/tas_regs.sv",
      "rtl/drumlin_tas.sv",
      "tb/drumlin_tas_tb.sv"
    ],
    "instance": "dut.u_station0",
    "plusargs": [
      "+test=workload",
      "+test=bypass +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tas_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tas_station/config.mk",
    "sdc": [
      "flow/constraints/tas_station.func.sdc",
      "flow/constraints/tas_station.scan.sdc"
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
