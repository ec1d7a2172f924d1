{
  "top": "cps_splitter",
  "files": [
    "rtl/cps_pkg.sv",
    "rtl/cps_synchronizer.sv",
    "rtl/cps_clock_gate.sv",
    "rtl/cps_sram_sp256x64.sv",
    "rtl/cps_sram_tp256x32.sv",
    "rtl/cps_config_ring.sv",
    "rtl/cps_intake.sv",
    "rtl/cps_outline_store.sv",
    "rtl/cps_clip_lane.sv",
    "rtl/cps_clipper.sv",
    "rtl/cps_boundary_queue.sv",
    "rtl/cps_fill_issue.sv",
    "rtl/cps_merger.sv",
    "rtl/cps_splitter.sv"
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
    "files": ["model/cps_model.sv", "tb/cps_splitter_bench.sv", "tb/cps_splitter_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=crossing", "+test=outlines +clip_lanes=7", "+test=dose",
                 "+test=backpressure", "+test=drain_priority", "+test=progress", "+test=freelist", "+test=ring",
                 "+test=reset_main", "+test=reset_ring", "+test=reset_both"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cps_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cps_splitter_func.sdc"]},
  "goal": {"figure": "bench_peak_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
