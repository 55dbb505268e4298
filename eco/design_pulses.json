{
  "top": "ctu",
  "files": [
    "build/ctu_eco/src/rtl/ctu_sram_256x128.sv",
    "build/ctu_eco/src/rtl/ctu_sram_256x32.sv",
    "build/ctu_eco/src/rtl/ctu_clock_gate.sv",
    "build/ctu_eco/src/rtl/ctu_reset_sync.sv",
    "build/ctu_eco/src/rtl/ctu_mem_collar.sv",
    "build/ctu_eco/src/rtl/ctu_inv_store.sv",
    "build/ctu_eco/src/rtl/ctu_delta_store.sv",
    "build/ctu_eco/src/rtl/ctu_mbist.sv",
    "build/ctu_eco/src/rtl/ctu_config.sv",
    "build/ctu_eco/src/rtl/ctu_ingress.sv",
    "build/ctu_eco/src/rtl/ctu_out_stream.sv",
    "build/ctu_eco/src/rtl/ctu_factor_loader.sv",
    "build/ctu_eco/src/rtl/ctu_mac_lane.sv",
    "build/ctu_eco/src/rtl/ctu_lane_array.sv",
    "build/ctu_eco/src/rtl/ctu_reciprocal.sv",
    "build/ctu_eco/src/rtl/ctu_solver.sv",
    "build/ctu_eco/src/rtl/ctu_sequencer.sv",
    "build/ctu_eco/src/rtl/ctu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctu_tb",
    "files": [
      "build/ctu_1g1/src/tb/models/fakeram_256x128.sv",
      "build/ctu_1g1/src/tb/models/fakeram7_256x32.sv",
      "build/ctu_1g1/src/tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/ctu_1g1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +ram_fault=fakeram7_256x32",
      "+test=mbist_fault_all +ram_fault=fakeram_256x128",
      "+test=mbist_fault_one +ram_fault=u_inv_store.g_bank[7].u_collar.g_wide.u_sram.u_macro,u_delta_store.g_bank[2].u_collar.g_wide.u_sram.u_macro",
      "+test=reset +cases=build/ctu_1g1/src/tests/cases/",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=strobes",
      "+test=backpressure",
      "+test=long_track",
      "+test=banks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ctu_func.sdc",
      "constraints/ctu_scan_shift.sdc",
      "constraints/ctu_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
