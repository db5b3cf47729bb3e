{
  "top": "rpb_slice",
  "files": [
    "rtl/rpb_pkg.sv",
    "rtl/rpb_clock_gate.sv",
    "rtl/rpb_sram_256x64.sv",
    "rtl/rpb_sram_256x32.sv",
    "rtl/rpb_sram_128x64.sv",
    "rtl/rpb_ecc_encoder.sv",
    "rtl/rpb_syndrome_decoder.sv",
    "rtl/rpb_comparator.sv",
    "rtl/rpb_replay_buffer.sv",
    "rtl/rpb_retry_scheduler.sv",
    "rtl/rpb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpb_tb",
    "files": [
      "rtl/rpb_sync.sv",
      "rtl/rpb_reset_sync.sv",
      "rtl/rpb_ingress.sv",
      "rtl/rpb_err_monitor.sv",
      "rtl/rpb_err_log.sv",
      "rtl/rpb_apb_regs.sv",
      "rtl/rpb_top.sv",
      "model/rpb_ref_pkg.sv",
      "tb/rpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
    "timescale": "1ns/100fs",
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/rpb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpb_slice/setup.tcl",
    "sdc": [
      "constraints/rpb_slice.func.sdc"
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
