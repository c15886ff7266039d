{
  "top": "iqc",
  "files": [
    "rtl/qr_sched_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/iso_and.sv",
    "rtl/iso_or.sv",
    "rtl/iso_clamp.sv",
    "rtl/ring_hop.sv",
    "rtl/cfg_regs.sv",
    "rtl/pwr_ctrl.sv",
    "rtl/corrector.sv",
    "rtl/sram_256x32.sv",
    "rtl/hist.sv",
    "rtl/est_multiplier.sv",
    "rtl/reciprocal.sv",
    "rtl/align.sv",
    "rtl/lb_in.sv",
    "rtl/est_ctrl.sv",
    "rtl/backsub.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/r_store.sv",
    "rtl/cordic_bnd.sv",
    "rtl/rot_unit.sv",
    "rtl/qr_seq.sv",
    "rtl/qr_array.sv",
    "rtl/estimator.sv",
    "rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=power",
      "+test=gaps",
      "+test=swap,load_swap",
      "+test=protocol",
      "+test=converge,dc_image",
      "+test=registers",
      "+test=silence",
      "+test=chain_ctap,chain_change",
      "+test=exact"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reconfigurable antenna processing with matrix decomposition using FPGA based application specific integrated processors"
    ]
  }
}
