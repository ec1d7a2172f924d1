{
  "top": "cps_splitter",
  "files": [
    "build/eco/rtl/cps_pkg.sv",
    "build/eco/rtl/cps_synchronizer.sv",
    "build/eco/rtl/cps_clock_gate.sv",
    "build/eco/rtl/cps_sram_sp256x64.sv",
    "build/eco/rtl/cps_sram_tp256x32.sv",
    "build/eco/rtl/cps_config_ring.sv",
    "build/eco/rtl/cps_intake.sv",
    "build/eco/rtl/cps_outline_store.sv",
    "build/eco/rtl/cps_clip_lane.sv",
    "build/eco/rtl/cps_clipper.sv",
    "build/eco/rtl/cps_boundary_queue.sv",
    "build/eco/rtl/cps_fill_issue.sv",
    "build/eco/rtl/cps_merger.sv",
    "build/eco/rtl/cps_splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cps_splitter_tb",
    "files": ["build/eco/model/cps_model.sv", "build/eco/tb/cps_splitter_bench.sv", "build/eco/tb/cps_splitter_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["CPS_ECO"],
    "plusargs": ["+test=workload", "+test=crossing,outlines +clip_lanes=7", "+test=dose,backpressure,drain_priority",
                 "+test=progress", "+test=ring,reset_main,reset_ring,reset_both", "+test=eco_wait,eco_drain",
                 "+test=eco_seven_free", "+test=eco_free_map", "+test=eco_limit", "+test=eco_hang",
                 "+test=eco_other_pass", "+test=eco_status"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/cps_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cps_splitter_func.sdc"]},
  "goal": {"figure": "bench_peak_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
