{
  "top": "marfa_cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_tables_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_sram_64x64.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_activity.sv",
    "rtl/cpr_freq_derotator.sv",
    "rtl/cpr_d4_score.sv",
    "rtl/cpr_test_phase_array.sv",
    "rtl/cpr_window_min.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_delay_line.sv",
    "rtl/cpr_output_derotator.sv",
    "rtl/cpr_subcarrier.sv",
    "rtl/cpr_reset_ctrl.sv",
    "rtl/cpr_input_bank.sv",
    "rtl/cpr_output_bank.sv",
    "rtl/cpr_freq_estimator.sv",
    "rtl/cpr_config_sender.sv",
    "rtl/cpr_config_receiver.sv",
    "rtl/cpr_status_sender.sv",
    "rtl/cpr_status_receiver.sv",
    "rtl/cpr_ahb_slave.sv",
    "rtl/marfa_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "marfa_cpr_tb",
    "files": [
      "tb/marfa_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scoring",
      "+test=gaps",
      "+test=amplitude",
      "+test=freq_min_gain",
      "+test=freq_max_gain",
      "+test=freq_init",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_sweep +seed=1 +verilator+rand+reset+2",
      "+test=registers",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/subsystem.py",
  "macros": [
    "fakeregfile_64x64",
    "cpr_subcarrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/marfa_cpr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
