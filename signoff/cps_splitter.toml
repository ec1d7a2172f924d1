include = "signoff/cps_splitter.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cps_splitter/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cps_splitter/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cps_splitter/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cps_splitter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cps_splitter_shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches nine chains after the first placement, replacing the RTL's low scan_out ties"
