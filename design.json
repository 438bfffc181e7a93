{
  "top": "krosnova_cnm",
  "files": [
    "rtl/cnm_pkg.sv",
    "rtl/cnm_sync.sv",
    "rtl/cnm_reset_sync.sv",
    "rtl/cnm_clock_gate.sv",
    "rtl/cnm_ram_1r1w.sv",
    "rtl/cnm_lane.sv",
    "rtl/cnm_drain.sv",
    "rtl/cnm_sweep_ctrl.sv",
    "rtl/cnm_divider.sv",
    "rtl/cnm_rate_lane.sv",
    "rtl/cnm_rate_engine.sv",
    "rtl/cnm_prob_store.sv",
    "rtl/cnm_marker.sv",
    "rtl/cnm_pfc.sv",
    "rtl/cnm_handshake_tx.sv",
    "rtl/cnm_handshake_rx.sv",
    "rtl/cnm_status_link.sv",
    "rtl/cnm_config_sync.sv",
    "rtl/cnm_apb.sv",
    "rtl/cnm_sensor_if.sv",
    "rtl/krosnova_cnm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "sens_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "sens_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "krosnova_cnm_tb",
    "files": [
      "views/fakeregfile_128x64.v",
      "views/fakeregfile_64x64.v",
      "views/tvsensor_pkg.sv",
      "views/tvsensor_model.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "model/cnm_model_pkg.sv",
      "tb/krosnova_cnm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=counting",
      "+test=wrap",
      "+test=arith",
      "+test=loop",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sens_reset",
      "+test=reset_hold",
      "+test=apb_map",
      "+test=sensor",
      "+test=pin_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cnm_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "tvsensor"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mark_latency_cycles", "claimed": 4},
  "lineage": {"kind": "own", "documents": []}
}
