{
  "top": "ctu",
  "files": [
    "rtl/ctu_sram_256x128.sv",
    "rtl/ctu_sram_256x32.sv",
    "tests/cases/xprop/unknown_cell/ctu_clock_gate.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_mem_collar.sv",
    "rtl/ctu_inv_store.sv",
    "rtl/ctu_delta_store.sv",
    "rtl/ctu_mbist.sv",
    "rtl/ctu_config.sv",
    "rtl/ctu_ingress.sv",
    "rtl/ctu_out_stream.sv",
    "rtl/ctu_factor_loader.sv",
    "rtl/ctu_mac_lane.sv",
    "rtl/ctu_lane_array.sv",
    "rtl/ctu_reciprocal.sv",
    "rtl/ctu_solver.sv",
    "rtl/ctu_sequencer.sv",
    "rtl/ctu.sv"
  ]
}
