{
  "top": "lsa_lane",
  "files": [
    "rtl/common/lsa_sync.sv",
    "rtl/common/lsa_reset_sync.sv",
    "rtl/common/lsa_clock_gate.sv",
    "rtl/common/lsa_clock_mux.sv",
    "rtl/common/lsa_clock_or.sv",
    "rtl/common/lsa_ram_64x28.sv",
    "rtl/common/lsa_ram_256x64.sv",
    "rtl/common/lsa_rf_64x64.sv",
    "rtl/common/lsa_rf_128x64.sv",
    "rtl/lane/lsa_lane_clock.sv",
    "rtl/lane/lsa_lane_framing.sv",
    "rtl/lane/lsa_lane_multiply.sv",
    "rtl/lane/lsa_lane_pixel.sv",
    "rtl/lane/lsa_lane_pipeline.sv",
    "rtl/lane/lsa_lane_read.sv",
    "rtl/lane/lsa_lane_config_core.sv",
    "rtl/lane/lsa_lane_config_lane.sv",
    "rtl/lane/lsa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_hs",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_hr",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "scan_clk",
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
      "port": "rst_sensor_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsa_tb",
    "files": [
      "rtl/top/lsa_gated_register.sv",
      "rtl/top/lsa_apb_slave.sv",
      "rtl/top/lsa_region_slice.sv",
      "rtl/top/lsa_column.sv",
      "rtl/top/lsa_config_hub.sv",
      "rtl/top/lsa_line_controller.sv",
      "rtl/top/lsa_output.sv",
      "rtl/top/lsa.sv",
      "tb/lsa_tb_pkg.sv",
      "tb/lsa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_lane0",
    "data": [
      "tests/cases/lsa_directed.hex"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_min +seed=5",
      "+test=framing",
      "+test=release +seed=7",
      "+test=enables",
      "+test=apb",
      "+test=damaged",
      "+test=vectors",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lsa_lane/hs.sdc"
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
