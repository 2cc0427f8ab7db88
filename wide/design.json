{
  "top": "summer_llr",
  "files": [
    "build/wide/src/rtl/aligner.sv",
    "build/wide/src/rtl/apb_bridge.sv",
    "build/wide/src/rtl/apb_regs.sv",
    "build/wide/src/rtl/bank_lane.sv",
    "build/wide/src/rtl/bank_scheduler.sv",
    "build/wide/src/rtl/clock_gate.sv",
    "build/wide/src/rtl/clock_mux.sv",
    "build/wide/src/rtl/core_regs.sv",
    "build/wide/src/rtl/hold_low_reg.sv",
    "build/wide/src/rtl/ingress_fifo.sv",
    "build/wide/src/rtl/llr_output.sv",
    "build/wide/src/rtl/llr_table.sv",
    "build/wide/src/rtl/mapper_ctrl.sv",
    "build/wide/src/rtl/mapper_half.sv",
    "build/wide/src/rtl/occ.sv",
    "build/wide/src/rtl/occ_ctrl.sv",
    "build/wide/src/rtl/reset_sync.sv",
    "build/wide/src/rtl/slot_tracker.sv",
    "build/wide/src/rtl/sram_256x256.sv",
    "build/wide/src/rtl/sram_256x64.sv",
    "build/wide/src/rtl/summer_llr.sv",
    "build/wide/src/rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ch_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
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
      "port": "ch_rst_n",
      "active": "low"
    },
    {
      "port": "pclk_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "summer_llr_tb",
    "files": [
      "build/wide/src/tb/ref_model.sv",
      "build/wide/src/tb/summer_llr_tb.sv",
      "build/wide/src/tb/models/fakeram7_256x256.v",
      "build/wide/src/tb/models/fakeram_256x64.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "defines": [
      "BENCH_PORTS_ONLY"
    ],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=mapping",
      "+test=backpressure",
      "+test=waitvalid",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors",
      "+test=apb_table",
      "+test=saturation",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/wide/src/tb/ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "wide/sdc/func.sdc"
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
