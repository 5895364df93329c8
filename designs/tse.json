{
  "top": "tse",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/align_lookup.sv",
    "rtl/apb_slave.sv",
    "rtl/bit_sync.sv",
    "rtl/candidate_store.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/correction.sv",
    "rtl/extrap_lookup.sv",
    "rtl/match_collect.sv",
    "rtl/matcher.sv",
    "rtl/predictor.sv",
    "rtl/reset_sync.sv",
    "rtl/seg_input.sv",
    "rtl/sram_align.sv",
    "rtl/sram_extrap.sv",
    "rtl/station_input.sv",
    "rtl/table_access.sv",
    "rtl/track_builder.sv",
    "rtl/track_output.sv",
    "rtl/track_ranker.sv",
    "rtl/tse.sv",
    "rtl/tse_station.sv",
    "rtl/wheel_exchange.sv",
    "rtl/window_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_tb",
    "files": [
      "tb/models/DFFASRHQNx1_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/tse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=sector_edges +cases=tests/cases",
      "+test=merging +cases=tests/cases",
      "+test=latency_crossings +cases=tests/cases",
      "+test=exchange +cases=tests/cases",
      "+test=table_stuck +cases=tests/cases",
      "+test=core_reset +cases=tests/cases",
      "+test=apb_reset_table +cases=tests/cases +pclk_half_ps=1000",
      "+test=apb_reset_table +cases=tests/cases +pclk_half_ps=5000",
      "+test=registers +cases=tests/cases",
      "+test=random +cases=tests/cases",
      "+test=frame_errors +cases=tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tse_model.py",
  "macros": [
    "tse_station",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tse.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
