include = "signoff/cps_splitter.limits.toml"
design = "design.json"

[files]
synth = "build/cps_splitter/results/1_synth.v"
odb = "build/cps_splitter/results/6_final.odb"
gds = "build/cps_splitter/results/6_final.gds"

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
