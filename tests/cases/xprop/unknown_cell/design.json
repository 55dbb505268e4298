{
  "top": "ctu",
  "files": [
    "build/ctu_lp/src/rtl/ctu_sram_256x128.sv",
    "build/ctu_lp/src/rtl/ctu_sram_256x32.sv",
    "build/ctu_lp/src/rtl/ctu_clock_gate.sv",
    "tests/cases/xprop/unknown_cell/ctu_macro_clock_gate.sv",
    "build/ctu_lp/src/rtl/ctu_reset_sync.sv",
    "build/ctu_lp/src/rtl/ctu_mem_collar.sv",
    "build/ctu_lp/src/rtl/ctu_inv_store.sv",
    "build/ctu_lp/src/rtl/ctu_delta_store.sv",
    "build/ctu_lp/src/rtl/ctu_mbist.sv",
    "build/ctu_lp/src/rtl/ctu_config.sv",
    "build/ctu_lp/src/rtl/ctu_ingress.sv",
    "build/ctu_lp/src/rtl/ctu_out_stream.sv",
    "build/ctu_lp/src/rtl/ctu_factor_loader.sv",
    "build/ctu_lp/src/rtl/ctu_mac_lane.sv",
    "build/ctu_lp/src/rtl/ctu_lane_array.sv",
    "build/ctu_lp/src/rtl/ctu_reciprocal.sv",
    "build/ctu_lp/src/rtl/ctu_solver.sv",
    "build/ctu_lp/src/rtl/ctu_sequencer.sv",
    "build/ctu_lp/src/rtl/ctu.sv"
  ]
}
