{
  "top": "rpb_top",
  "files": [
    "rtl/rpb_pkg.sv",
    "rtl/rpb_clock_gate.sv",
    "rtl/rpb_sync.sv",
    "rtl/rpb_reset_sync.sv",
    "rtl/rpb_sram_256x64.sv",
    "rtl/rpb_sram_256x32.sv",
    "rtl/rpb_sram_128x64.sv",
    "rtl/rpb_ecc_encoder.sv",
    "rtl/rpb_syndrome_decoder.sv",
    "rtl/rpb_comparator.sv",
    "rtl/rpb_replay_buffer.sv",
    "rtl/rpb_retry_scheduler.sv",
    "rtl/rpb_slice.sv",
    "rtl/rpb_ingress.sv",
    "rtl/rpb_err_monitor.sv",
    "rtl/rpb_err_log.sv",
    "rtl/rpb_apb_regs.sv",
    "rtl/rpb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "rpb_tb",
    "files": [
      "model/rpb_ref_pkg.sv",
      "tb/rpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=verify",
      "+test=same_address",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=storm",
      "+test=corrected",
      "+test=win_min",
      "+test=registers",
      "+test=retire_same_cycle",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/rpb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "rpb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpb_top/setup.tcl",
    "sdc": [
      "constraints/rpb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": 136.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
