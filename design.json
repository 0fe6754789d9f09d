{
  "top": "slsd",
  "files": [
    "rtl/slsd_pkg.sv",
    "rtl/slsd.sv",
    "rtl/slsd_axil.sv",
    "rtl/slsd_cand.sv",
    "rtl/slsd_cand_bank.sv",
    "rtl/slsd_cap.sv",
    "rtl/slsd_clock_gate.sv",
    "rtl/slsd_cncl.sv",
    "rtl/slsd_cncl_lane.sv",
    "rtl/slsd_cncl_nco.sv",
    "rtl/slsd_cncl_product.sv",
    "rtl/slsd_cncl_table.sv",
    "rtl/slsd_crg.sv",
    "rtl/slsd_csr.sv",
    "rtl/slsd_det.sv",
    "rtl/slsd_det_check.sv",
    "rtl/slsd_det_cmul.sv",
    "rtl/slsd_det_cordic.sv",
    "rtl/slsd_det_core.sv",
    "rtl/slsd_det_eighth.sv",
    "rtl/slsd_det_fft.sv",
    "rtl/slsd_det_sincos.sv",
    "rtl/slsd_det_square.sv",
    "rtl/slsd_det_sss.sv",
    "rtl/slsd_det_stage.sv",
    "rtl/slsd_det_tables.sv",
    "rtl/slsd_det_wht_stage.sv",
    "rtl/slsd_eng.sv",
    "rtl/slsd_pkf.sv",
    "rtl/slsd_rbuf.sv",
    "rtl/slsd_reset_sync.sv",
    "rtl/slsd_rf_32x46.sv",
    "rtl/slsd_rf_64x64.sv",
    "rtl/slsd_rpt.sv",
    "rtl/slsd_search.sv",
    "rtl/slsd_seq.sv",
    "rtl/slsd_sram_256x64.sv",
    "rtl/slsd_srch.sv",
    "rtl/slsd_tie_low.sv",
    "rtl/slsd_trk.sv",
    "rtl/slsd_wld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "axil_clk",
      "period_ns": 1.627604,
      "target_ns": 1.627604
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slsd_tb",
    "files": [
      "tb/slsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 80,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +seed=3",
      "+test=overruns",
      "+test=second_peak",
      "+test=edges",
      "+test=saturation",
      "+test=full_track",
      "+test=noise_only",
      "+test=weak_unmask",
      "+test=same_lag"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/slsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
