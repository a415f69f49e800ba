{
  "top": "erlcorr",
  "files": [
    "rtl/erlcorr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_tie.sv",
    "rtl/scan_retime.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/rx_capture.sv",
    "rtl/cal_sequencer.sv",
    "rtl/corr_cell.sv",
    "rtl/power_lane.sv",
    "rtl/corr_array.sv",
    "rtl/long_acc.sv",
    "rtl/solver_dot.sv",
    "rtl/solver_normalize.sv",
    "rtl/solver_divider.sv",
    "rtl/solver_scale.sv",
    "rtl/gain_solver.sv",
    "rtl/out_port.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/erlcorr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "rx_clk",
      "period_ns": 22.5,
      "target_ns": 22.5
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "erlcorr_tb",
    "files": [
      "tb/erlcorr_model_pkg.sv",
      "tb/erlcorr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=counts",
      "+test=walsh",
      "+test=stop",
      "+test=resets",
      "+test=srst_send",
      "+test=spi",
      "+test=floor",
      "+test=stall",
      "+test=midway",
      "+test=window",
      "+test=settings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/erlcorr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solver_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
