{
  "top": "tcd_top",
  "files": [
    "rtl/tcd_sync_cell.sv",
    "rtl/tcd_reset_sync.sv",
    "rtl/tcd_handshake_rx.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_adc_stage.sv",
    "rtl/tcd_tile_in.sv",
    "rtl/tcd_lookahead.sv",
    "rtl/tcd_acs.sv",
    "rtl/tcd_survivor.sv",
    "rtl/tcd_tile.sv",
    "rtl/tcd_adc_edge.sv",
    "rtl/tcd_apb_regs.sv",
    "rtl/tcd_config_cdc.sv",
    "rtl/tcd_deskew.sv",
    "rtl/tcd_mse.sv",
    "rtl/tcd_capture.sv",
    "rtl/tcd_capture_ram.sv",
    "rtl/tcd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sym_clk", "period_ns": 8, "target_ns": 8},
    {"port": "apb_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "sym_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcd_top_tb",
    "files": ["tb/tcd_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=gaps",
      "+test=reenable",
      "+test=taps_midstream",
      "+test=capture",
      "+test=apb_reset",
      "+test=apb_reset_commit",
      "+test=sym_reset",
      "+test=sym_reset_waiting",
      "+test=noise"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcd_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "tcd_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/tcd_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
