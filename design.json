{
  "top": "tamegan_acq",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_2048x64.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_bridge.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_altboc.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_twiddle.sv",
    "rtl/acq_multiply_add.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_product.sv",
    "rtl/acq_peak.sv",
    "rtl/tamegan_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "ctl_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tamegan_acq_tb",
    "files": [
      "tb/tamegan_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": {
      "CASE_FOLDER": "\"tests/cases/\""
    },
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=doppler +seed=2",
      "+test=noise +seed=3",
      "+test=strong +seed=4",
      "+test=signs +seed=5",
      "+test=codes +seed=6",
      "+test=illegal +seed=7",
      "+test=busy +seed=8",
      "+test=core_reset +seed=9",
      "+test=ctl_reset +seed=10",
      "+test=abort +seed=11",
      "+test=ctl_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tamegan_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An open source Galileo E1 software receiver",
      "Galileo Open Service Signal-In-Space Interface Control Document"
    ]
  }
}
