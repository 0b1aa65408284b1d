{
  "top": "stylus",
  "files": [
    "rtl/stylus_pkg.sv",
    "rtl/afe_ctl.sv",
    "rtl/afe_fifo.sv",
    "rtl/afe_rx.sv",
    "rtl/baseline.sv",
    "rtl/bin_slice.sv",
    "rtl/bist_ctrl.sv",
    "rtl/booth_partial.sv",
    "rtl/boundary_reg.sv",
    "rtl/bsr_cell_in.sv",
    "rtl/bsr_cell_observe.sv",
    "rtl/bsr_cell_out.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic.sv",
    "rtl/divider.sv",
    "rtl/fit_engine.sv",
    "rtl/host.sv",
    "rtl/host_regs.sv",
    "rtl/isqrt.sv",
    "rtl/kalman.sv",
    "rtl/magnitude.sv",
    "rtl/multiplier.sv",
    "rtl/nco.sv",
    "rtl/noise_floor.sv",
    "rtl/peak_window.sv",
    "rtl/report_fifo.sv",
    "rtl/report_writer.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_field.sv",
    "rtl/serial_multiplier.sv",
    "rtl/sine_table.sv",
    "rtl/solver.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/stylus.sv",
    "rtl/stylus_core.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "afe_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stylus_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "bsdl/stylus.bsd"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=spi",
      "+test=afe",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=background",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
