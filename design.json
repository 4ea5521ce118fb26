{
  "top": "slss_top",
  "files": [
    "rtl/slss_pkg.sv",
    "rtl/slss_spss_table_pkg.sv",
    "rtl/slss_filter_pkg.sv",
    "rtl/slss_sync_cell.sv",
    "rtl/slss_reset_sync.sv",
    "rtl/slss_clock_mux.sv",
    "rtl/slss_clock_gate.sv",
    "rtl/slss_sram_512x32.sv",
    "rtl/slss_sram_256x32.sv",
    "rtl/slss_rx_capture.sv",
    "rtl/slss_async_fifo.sv",
    "rtl/slss_half_band.sv",
    "rtl/slss_decimator.sv",
    "rtl/slss_derotator.sv",
    "rtl/slss_sample_window.sv",
    "rtl/slss_spss_reference.sv",
    "rtl/slss_carry_save_tree.sv",
    "rtl/slss_corr_lane.sv",
    "rtl/slss_peer_capture.sv",
    "rtl/slss_peak_detector.sv",
    "rtl/slss_correlator_bank.sv",
    "rtl/slss_ring_buffer.sv",
    "rtl/slss_phase_step.sv",
    "rtl/slss_sss_detector.sv",
    "rtl/slss_sample_output.sv",
    "rtl/slss_occasion_timer.sv",
    "rtl/slss_sync_reference.sv",
    "rtl/slss_capture_result.sv",
    "rtl/slss_phase_angle.sv",
    "rtl/slss_sync_manager.sv",
    "rtl/slss_cmd_interface.sv",
    "rtl/slss_report_interface.sv",
    "rtl/slss_cov_interface.sv",
    "rtl/slss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "rxclk_a",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "rxclk_b",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slss_tb",
    "files": [
      "tb/slss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 85,
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=sss",
      "+test=receive",
      "+test=sync",
      "+test=newpeers",
      "+test=replace",
      "+test=periodend",
      "+test=pairing",
      "+test=window",
      "+test=leave",
      "+test=ssstime"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slss_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/slss_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lag_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
