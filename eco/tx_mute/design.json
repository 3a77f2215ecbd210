{
  "top": "pbg",
  "files": [
    "build/eco/tx_mute/src/rtl/pbg_aligner.sv",
    "build/eco/tx_mute/src/rtl/pbg_carrier.sv",
    "build/eco/tx_mute/src/rtl/pbg_carrier_acc.sv",
    "build/eco/tx_mute/src/rtl/pbg_cfg_port.sv",
    "build/eco/tx_mute/src/rtl/pbg_chain.sv",
    "build/eco/tx_mute/src/rtl/pbg_clock_gate.sv",
    "build/eco/tx_mute/src/rtl/pbg_coarse_delay.sv",
    "build/eco/tx_mute/src/rtl/pbg_common.sv",
    "build/eco/tx_mute/src/rtl/pbg_delay.sv",
    "build/eco/tx_mute/src/rtl/pbg_dsm.sv",
    "build/eco/tx_mute/src/rtl/pbg_fir.sv",
    "build/eco/tx_mute/src/rtl/pbg_ingress.sv",
    "build/eco/tx_mute/src/rtl/pbg_ingress_read.sv",
    "build/eco/tx_mute/src/rtl/pbg_loader.sv",
    "build/eco/tx_mute/src/rtl/pbg_read_ctrl.sv",
    "build/eco/tx_mute/src/rtl/pbg_regs.sv",
    "build/eco/tx_mute/src/rtl/pbg_reset_sync.sv",
    "build/eco/tx_mute/src/rtl/pbg_sram_coef.sv",
    "build/eco/tx_mute/src/rtl/pbg_sram_env.sv",
    "build/eco/tx_mute/src/rtl/pbg_sram_fifo.sv",
    "build/eco/tx_mute/src/rtl/pbg_sram_phase.sv",
    "build/eco/tx_mute/src/rtl/pbg_sram_state.sv",
    "build/eco/tx_mute/src/rtl/pbg_sync.sv",
    "build/eco/tx_mute/src/rtl/pbg_sync_clear.sv",
    "build/eco/tx_mute/src/rtl/pbg.sv"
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
      "build/eco/tx_mute/src/tb/pbg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tx_mute/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/tx_mute/src/tests/cases",
      "+test=resets +cases=build/eco/tx_mute/src/tests/cases",
      "+test=poweron +cases=build/eco/tx_mute/src/tests/cases",
      "+test=enable_late +cases=build/eco/tx_mute/src/tests/cases",
      "+test=strobes +cases=build/eco/tx_mute/src/tests/cases",
      "+test=delay_raise +cases=build/eco/tx_mute/src/tests/cases",
      "+test=fifo +cases=build/eco/tx_mute/src/tests/cases",
      "+test=extremes +cases=build/eco/tx_mute/src/tests/cases",
      "+test=limiter +cases=build/eco/tx_mute/src/tests/cases",
      "+test=registers +then=reset_access +cases=build/eco/tx_mute/src/tests/cases",
      "+test=parity_inject +cases=build/eco/tx_mute/src/tests/cases",
      "+test=mute +cases=build/eco/tx_mute/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tx_mute/src/model/pbg_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact/config.mk",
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
