{
  "top": "pbg",
  "files": [
    "rtl/pbg_aligner.sv",
    "rtl/pbg_carrier.sv",
    "rtl/pbg_carrier_acc.sv",
    "rtl/pbg_cfg_port.sv",
    "rtl/pbg_chain.sv",
    "rtl/pbg_clock_gate.sv",
    "rtl/pbg_coarse_delay.sv",
    "rtl/pbg_common.sv",
    "rtl/pbg_delay.sv",
    "rtl/pbg_dsm.sv",
    "rtl/pbg_fir.sv",
    "rtl/pbg_ingress.sv",
    "rtl/pbg_ingress_read.sv",
    "rtl/pbg_loader.sv",
    "rtl/pbg_read_ctrl.sv",
    "rtl/pbg_regs.sv",
    "rtl/pbg_reset_sync.sv",
    "rtl/pbg_sram_coef.sv",
    "rtl/pbg_sram_env.sv",
    "rtl/pbg_sram_fifo.sv",
    "rtl/pbg_sram_phase.sv",
    "rtl/pbg_sram_state.sv",
    "rtl/pbg_sync.sv",
    "rtl/pbg_sync_clear.sv",
    "rtl/pbg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_bb",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbg_tb",
    "files": [
      "tb/pbg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=poweron",
      "+test=enable_late",
      "+test=strobes",
      "+test=delay_raise",
      "+test=reset_access",
      "+test=fifo",
      "+test=extremes",
      "+test=limiter",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pbg_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pbg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
