include = "signoff/cps_splitter.limits.toml"
name = "cps_splitter-eco"
design = "eco/design.json"

# The ECO revision (flow/eco_spares.tcl) on the repaired base, both in the flow's work folder, which a trial may place
# elsewhere (-D flow=... and -D base=...).
[vars]
flow = "build/flow"
base = "build/flow"
variant = "eco"

[files]
synth = "$flow/eco_synth/results/ihp-sg13g2/cps_splitter/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/cps_splitter/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/cps_splitter/$variant/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["shot_data[30]", "shot_data[31]", "shot_data[32]", "shot_data[33]", "shot_data[34]", "shot_data[35]", "shot_data[36]", "shot_data[37]", "shot_data[38]", "shot_data[39]", "shot_data[54]", "shot_data[55]", "shot_data[56]", "shot_data[57]", "shot_data[58]", "shot_data[59]", "shot_data[60]", "shot_data[61]", "shot_data[62]", "shot_data[63]"]
reason = "x and y bits 14 to 23 of the shot word: the slot takes two bits of the subfield index, which lie at or below bit 13 for every subfield size, and no carry of the pass B offset reaches back below them"

[[allow]]
what = "constant_output"
names = ["pass_a_data[0]", "pass_a_data[1]", "pass_a_data[2]", "pass_a_data[3]", "pass_b_data[0]", "pass_b_data[1]", "pass_b_data[2]", "pass_b_data[3]"]
reason = "bits 3:0 of every output word are zero in both the character and the fill shot layouts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.answer_toggle", "u_config_ring.request_toggle"]
stages = 3
reason = "the ring handshake's toggles, each into a three-stage synchronizer of the receiving domain, one stage more than the other domain's reset takes, so that a toggle that a reset turns back is never seen before that reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.first", "u_main_reset_sync.q"]
modes = ["func"]
reason = "the main reset is asserted asynchronously in the main domain and released through that domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_main_reset_ring_sync.first"]
modes = ["func"]
reason = "the ring end of the handshake samples the main reset as data through a two-stage synchronizer of the ring domain, on assertion and on release alike, and clears at its own edges"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.first", "u_ring_reset_sync.q"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously in the ring domain and released through that domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_ring_reset_main_sync.first"]
modes = ["func"]
reason = "the main end of the handshake samples the ring reset as data through a two-stage synchronizer of the main domain, on assertion and on release alike, and clears at its own edges"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.answer_outcome", "u_config_ring.answer_value"]
to = ["u_config_ring.segment"]
reason = "the answer is held in the main domain before its toggle changes, and the segment loads it only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.request_frame"]
to = ["u_config_ring.command_frame"]
reason = "the ring end copies the command at the edge that changes the request toggle and holds it until the next command, and the main domain takes it only after the synchronized toggle"

# A change of metal only: the ECO is built from the base's spare cells, so every cell of the repaired base, fill
# included, stays where it is, and the clock tree keeps its sinks, since the spare flops are already on it.
[frozen]
start = "$base/results/ihp-sg13g2/cps_splitter/repair/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 1.1 shares every base layer between the base and the ECO revision, and the ECO changes metal alone"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The chip feeds each rail where its TopMetal2 straps cross the block's TopMetal1 stripes (integration notes, Supply
# feed points).
[power]
# generated by scripts/feed_points.py 151.2 40.0 115.6 from the final DEF's pins
sources.VDD = [
    ["TopMetal1", 3.76, 40.0], ["TopMetal1", 69.16, 40.0], ["TopMetal1", 144.76, 40.0], ["TopMetal1", 220.36, 40.0], ["TopMetal1", 295.96, 40.0], ["TopMetal1", 371.56, 40.0], ["TopMetal1", 447.16, 40.0], ["TopMetal1", 522.76, 40.0], ["TopMetal1", 598.36, 40.0], ["TopMetal1", 673.96, 40.0], ["TopMetal1", 749.56, 40.0], ["TopMetal1", 825.16, 40.0], ["TopMetal1", 900.76, 40.0], ["TopMetal1", 976.36, 40.0], ["TopMetal1", 1051.96, 40.0], ["TopMetal1", 1127.56, 40.0], ["TopMetal1", 1203.16, 40.0], ["TopMetal1", 1278.76, 40.0], ["TopMetal1", 1354.36, 40.0], ["TopMetal1", 1429.96, 40.0], ["TopMetal1", 1505.56, 40.0], ["TopMetal1", 1581.16, 40.0], ["TopMetal1", 1656.76, 40.0], ["TopMetal1", 1732.36, 40.0], ["TopMetal1", 1807.96, 40.0], ["TopMetal1", 1883.56, 40.0], ["TopMetal1", 1959.16, 40.0], ["TopMetal1", 2034.76, 40.0], ["TopMetal1", 2110.36, 40.0], ["TopMetal1", 2185.96, 40.0], ["TopMetal1", 2261.56, 40.0], ["TopMetal1", 2337.16, 40.0], ["TopMetal1", 2388.56, 40.0],
    ["TopMetal1", 3.76, 191.2], ["TopMetal1", 69.16, 191.2], ["TopMetal1", 144.76, 191.2], ["TopMetal1", 220.36, 191.2], ["TopMetal1", 295.96, 191.2], ["TopMetal1", 371.56, 191.2], ["TopMetal1", 447.16, 191.2], ["TopMetal1", 522.76, 191.2], ["TopMetal1", 598.36, 191.2], ["TopMetal1", 673.96, 191.2], ["TopMetal1", 749.56, 191.2], ["TopMetal1", 825.16, 191.2], ["TopMetal1", 900.76, 191.2], ["TopMetal1", 976.36, 191.2], ["TopMetal1", 1051.96, 191.2], ["TopMetal1", 1127.56, 191.2], ["TopMetal1", 1203.16, 191.2], ["TopMetal1", 1278.76, 191.2], ["TopMetal1", 1354.36, 191.2], ["TopMetal1", 1429.96, 191.2], ["TopMetal1", 1505.56, 191.2], ["TopMetal1", 1581.16, 191.2], ["TopMetal1", 1656.76, 191.2], ["TopMetal1", 1732.36, 191.2], ["TopMetal1", 1807.96, 191.2], ["TopMetal1", 1883.56, 191.2], ["TopMetal1", 1959.16, 191.2], ["TopMetal1", 2034.76, 191.2], ["TopMetal1", 2110.36, 191.2], ["TopMetal1", 2185.96, 191.2], ["TopMetal1", 2261.56, 191.2], ["TopMetal1", 2337.16, 191.2], ["TopMetal1", 2388.56, 191.2],
    ["TopMetal1", 3.76, 342.4], ["TopMetal1", 69.16, 342.4], ["TopMetal1", 144.76, 342.4], ["TopMetal1", 220.36, 342.4], ["TopMetal1", 295.96, 342.4], ["TopMetal1", 371.56, 342.4], ["TopMetal1", 447.16, 342.4], ["TopMetal1", 522.76, 342.4], ["TopMetal1", 598.36, 342.4], ["TopMetal1", 673.96, 342.4], ["TopMetal1", 749.56, 342.4], ["TopMetal1", 825.16, 342.4], ["TopMetal1", 900.76, 342.4], ["TopMetal1", 976.36, 342.4], ["TopMetal1", 1051.96, 342.4], ["TopMetal1", 1127.56, 342.4], ["TopMetal1", 1203.16, 342.4], ["TopMetal1", 1278.76, 342.4], ["TopMetal1", 1354.36, 342.4], ["TopMetal1", 1429.96, 342.4], ["TopMetal1", 1505.56, 342.4], ["TopMetal1", 1581.16, 342.4], ["TopMetal1", 1656.76, 342.4], ["TopMetal1", 1732.36, 342.4], ["TopMetal1", 1807.96, 342.4], ["TopMetal1", 1883.56, 342.4], ["TopMetal1", 1959.16, 342.4], ["TopMetal1", 2034.76, 342.4], ["TopMetal1", 2110.36, 342.4], ["TopMetal1", 2185.96, 342.4], ["TopMetal1", 2261.56, 342.4], ["TopMetal1", 2337.16, 342.4], ["TopMetal1", 2388.56, 342.4],
    ["TopMetal1", 3.76, 493.6], ["TopMetal1", 69.16, 493.6], ["TopMetal1", 144.76, 493.6], ["TopMetal1", 220.36, 493.6], ["TopMetal1", 295.96, 493.6], ["TopMetal1", 371.56, 493.6], ["TopMetal1", 447.16, 493.6], ["TopMetal1", 522.76, 493.6], ["TopMetal1", 598.36, 493.6], ["TopMetal1", 673.96, 493.6], ["TopMetal1", 749.56, 493.6], ["TopMetal1", 825.16, 493.6], ["TopMetal1", 900.76, 493.6], ["TopMetal1", 976.36, 493.6], ["TopMetal1", 1051.96, 493.6], ["TopMetal1", 1127.56, 493.6], ["TopMetal1", 1203.16, 493.6], ["TopMetal1", 1278.76, 493.6], ["TopMetal1", 1354.36, 493.6], ["TopMetal1", 1429.96, 493.6], ["TopMetal1", 1505.56, 493.6], ["TopMetal1", 1581.16, 493.6], ["TopMetal1", 1656.76, 493.6], ["TopMetal1", 1732.36, 493.6], ["TopMetal1", 1807.96, 493.6], ["TopMetal1", 1883.56, 493.6], ["TopMetal1", 1959.16, 493.6], ["TopMetal1", 2034.76, 493.6], ["TopMetal1", 2110.36, 493.6], ["TopMetal1", 2185.96, 493.6], ["TopMetal1", 2261.56, 493.6], ["TopMetal1", 2337.16, 493.6], ["TopMetal1", 2388.56, 493.6],
    ["TopMetal1", 3.76, 644.8], ["TopMetal1", 69.16, 644.8], ["TopMetal1", 144.76, 644.8], ["TopMetal1", 220.36, 644.8], ["TopMetal1", 295.96, 644.8], ["TopMetal1", 371.56, 644.8], ["TopMetal1", 447.16, 644.8], ["TopMetal1", 522.76, 644.8], ["TopMetal1", 598.36, 644.8], ["TopMetal1", 673.96, 644.8], ["TopMetal1", 749.56, 644.8], ["TopMetal1", 825.16, 644.8], ["TopMetal1", 900.76, 644.8], ["TopMetal1", 976.36, 644.8], ["TopMetal1", 1051.96, 644.8], ["TopMetal1", 1127.56, 644.8], ["TopMetal1", 1203.16, 644.8], ["TopMetal1", 1278.76, 644.8], ["TopMetal1", 1354.36, 644.8], ["TopMetal1", 1429.96, 644.8], ["TopMetal1", 1505.56, 644.8], ["TopMetal1", 1581.16, 644.8], ["TopMetal1", 1656.76, 644.8], ["TopMetal1", 1732.36, 644.8], ["TopMetal1", 1807.96, 644.8], ["TopMetal1", 1883.56, 644.8], ["TopMetal1", 1959.16, 644.8], ["TopMetal1", 2034.76, 644.8], ["TopMetal1", 2110.36, 644.8], ["TopMetal1", 2185.96, 644.8], ["TopMetal1", 2261.56, 644.8], ["TopMetal1", 2337.16, 644.8], ["TopMetal1", 2388.56, 644.8],
    ["TopMetal1", 3.76, 796.0], ["TopMetal1", 69.16, 796.0], ["TopMetal1", 144.76, 796.0], ["TopMetal1", 220.36, 796.0], ["TopMetal1", 295.96, 796.0], ["TopMetal1", 371.56, 796.0], ["TopMetal1", 447.16, 796.0], ["TopMetal1", 522.76, 796.0], ["TopMetal1", 598.36, 796.0], ["TopMetal1", 673.96, 796.0], ["TopMetal1", 749.56, 796.0], ["TopMetal1", 825.16, 796.0], ["TopMetal1", 900.76, 796.0], ["TopMetal1", 976.36, 796.0], ["TopMetal1", 1051.96, 796.0], ["TopMetal1", 1127.56, 796.0], ["TopMetal1", 1203.16, 796.0], ["TopMetal1", 1278.76, 796.0], ["TopMetal1", 1354.36, 796.0], ["TopMetal1", 1429.96, 796.0], ["TopMetal1", 1505.56, 796.0], ["TopMetal1", 1581.16, 796.0], ["TopMetal1", 1656.76, 796.0], ["TopMetal1", 1732.36, 796.0], ["TopMetal1", 1807.96, 796.0], ["TopMetal1", 1883.56, 796.0], ["TopMetal1", 1959.16, 796.0], ["TopMetal1", 2034.76, 796.0], ["TopMetal1", 2110.36, 796.0], ["TopMetal1", 2185.96, 796.0], ["TopMetal1", 2261.56, 796.0], ["TopMetal1", 2337.16, 796.0], ["TopMetal1", 2388.56, 796.0],
    ["TopMetal1", 3.76, 947.2], ["TopMetal1", 69.16, 947.2], ["TopMetal1", 144.76, 947.2], ["TopMetal1", 220.36, 947.2], ["TopMetal1", 295.96, 947.2], ["TopMetal1", 371.56, 947.2], ["TopMetal1", 447.16, 947.2], ["TopMetal1", 522.76, 947.2], ["TopMetal1", 598.36, 947.2], ["TopMetal1", 673.96, 947.2], ["TopMetal1", 749.56, 947.2], ["TopMetal1", 825.16, 947.2], ["TopMetal1", 900.76, 947.2], ["TopMetal1", 976.36, 947.2], ["TopMetal1", 1051.96, 947.2], ["TopMetal1", 1127.56, 947.2], ["TopMetal1", 1203.16, 947.2], ["TopMetal1", 1278.76, 947.2], ["TopMetal1", 1354.36, 947.2], ["TopMetal1", 1429.96, 947.2], ["TopMetal1", 1505.56, 947.2], ["TopMetal1", 1581.16, 947.2], ["TopMetal1", 1656.76, 947.2], ["TopMetal1", 1732.36, 947.2], ["TopMetal1", 1807.96, 947.2], ["TopMetal1", 1883.56, 947.2], ["TopMetal1", 1959.16, 947.2], ["TopMetal1", 2034.76, 947.2], ["TopMetal1", 2110.36, 947.2], ["TopMetal1", 2185.96, 947.2], ["TopMetal1", 2261.56, 947.2], ["TopMetal1", 2337.16, 947.2], ["TopMetal1", 2388.56, 947.2],
    ["TopMetal1", 3.76, 1098.4], ["TopMetal1", 69.16, 1098.4], ["TopMetal1", 144.76, 1098.4], ["TopMetal1", 220.36, 1098.4], ["TopMetal1", 295.96, 1098.4], ["TopMetal1", 371.56, 1098.4], ["TopMetal1", 447.16, 1098.4], ["TopMetal1", 522.76, 1098.4], ["TopMetal1", 598.36, 1098.4], ["TopMetal1", 673.96, 1098.4], ["TopMetal1", 749.56, 1098.4], ["TopMetal1", 825.16, 1098.4], ["TopMetal1", 900.76, 1098.4], ["TopMetal1", 976.36, 1098.4], ["TopMetal1", 1051.96, 1098.4], ["TopMetal1", 1127.56, 1098.4], ["TopMetal1", 1203.16, 1098.4], ["TopMetal1", 1278.76, 1098.4], ["TopMetal1", 1354.36, 1098.4], ["TopMetal1", 1429.96, 1098.4], ["TopMetal1", 1505.56, 1098.4], ["TopMetal1", 1581.16, 1098.4], ["TopMetal1", 1656.76, 1098.4], ["TopMetal1", 1732.36, 1098.4], ["TopMetal1", 1807.96, 1098.4], ["TopMetal1", 1883.56, 1098.4], ["TopMetal1", 1959.16, 1098.4], ["TopMetal1", 2034.76, 1098.4], ["TopMetal1", 2110.36, 1098.4], ["TopMetal1", 2185.96, 1098.4], ["TopMetal1", 2261.56, 1098.4], ["TopMetal1", 2337.16, 1098.4], ["TopMetal1", 2388.56, 1098.4],
]
sources.VSS = [
    ["TopMetal1", 10.76, 115.6], ["TopMetal1", 31.36, 115.6], ["TopMetal1", 106.96, 115.6], ["TopMetal1", 182.56, 115.6], ["TopMetal1", 258.16, 115.6], ["TopMetal1", 333.76, 115.6], ["TopMetal1", 409.36, 115.6], ["TopMetal1", 484.96, 115.6], ["TopMetal1", 560.56, 115.6], ["TopMetal1", 636.16, 115.6], ["TopMetal1", 711.76, 115.6], ["TopMetal1", 787.36, 115.6], ["TopMetal1", 862.96, 115.6], ["TopMetal1", 938.56, 115.6], ["TopMetal1", 1014.16, 115.6], ["TopMetal1", 1089.76, 115.6], ["TopMetal1", 1165.36, 115.6], ["TopMetal1", 1240.96, 115.6], ["TopMetal1", 1316.56, 115.6], ["TopMetal1", 1392.16, 115.6], ["TopMetal1", 1467.76, 115.6], ["TopMetal1", 1543.36, 115.6], ["TopMetal1", 1618.96, 115.6], ["TopMetal1", 1694.56, 115.6], ["TopMetal1", 1770.16, 115.6], ["TopMetal1", 1845.76, 115.6], ["TopMetal1", 1921.36, 115.6], ["TopMetal1", 1996.96, 115.6], ["TopMetal1", 2072.56, 115.6], ["TopMetal1", 2148.16, 115.6], ["TopMetal1", 2223.76, 115.6], ["TopMetal1", 2299.36, 115.6], ["TopMetal1", 2381.56, 115.6],
    ["TopMetal1", 10.76, 266.8], ["TopMetal1", 31.36, 266.8], ["TopMetal1", 106.96, 266.8], ["TopMetal1", 182.56, 266.8], ["TopMetal1", 258.16, 266.8], ["TopMetal1", 333.76, 266.8], ["TopMetal1", 409.36, 266.8], ["TopMetal1", 484.96, 266.8], ["TopMetal1", 560.56, 266.8], ["TopMetal1", 636.16, 266.8], ["TopMetal1", 711.76, 266.8], ["TopMetal1", 787.36, 266.8], ["TopMetal1", 862.96, 266.8], ["TopMetal1", 938.56, 266.8], ["TopMetal1", 1014.16, 266.8], ["TopMetal1", 1089.76, 266.8], ["TopMetal1", 1165.36, 266.8], ["TopMetal1", 1240.96, 266.8], ["TopMetal1", 1316.56, 266.8], ["TopMetal1", 1392.16, 266.8], ["TopMetal1", 1467.76, 266.8], ["TopMetal1", 1543.36, 266.8], ["TopMetal1", 1618.96, 266.8], ["TopMetal1", 1694.56, 266.8], ["TopMetal1", 1770.16, 266.8], ["TopMetal1", 1845.76, 266.8], ["TopMetal1", 1921.36, 266.8], ["TopMetal1", 1996.96, 266.8], ["TopMetal1", 2072.56, 266.8], ["TopMetal1", 2148.16, 266.8], ["TopMetal1", 2223.76, 266.8], ["TopMetal1", 2299.36, 266.8], ["TopMetal1", 2381.56, 266.8],
    ["TopMetal1", 10.76, 418.0], ["TopMetal1", 31.36, 418.0], ["TopMetal1", 106.96, 418.0], ["TopMetal1", 182.56, 418.0], ["TopMetal1", 258.16, 418.0], ["TopMetal1", 333.76, 418.0], ["TopMetal1", 409.36, 418.0], ["TopMetal1", 484.96, 418.0], ["TopMetal1", 560.56, 418.0], ["TopMetal1", 636.16, 418.0], ["TopMetal1", 711.76, 418.0], ["TopMetal1", 787.36, 418.0], ["TopMetal1", 862.96, 418.0], ["TopMetal1", 938.56, 418.0], ["TopMetal1", 1014.16, 418.0], ["TopMetal1", 1089.76, 418.0], ["TopMetal1", 1165.36, 418.0], ["TopMetal1", 1240.96, 418.0], ["TopMetal1", 1316.56, 418.0], ["TopMetal1", 1392.16, 418.0], ["TopMetal1", 1467.76, 418.0], ["TopMetal1", 1543.36, 418.0], ["TopMetal1", 1618.96, 418.0], ["TopMetal1", 1694.56, 418.0], ["TopMetal1", 1770.16, 418.0], ["TopMetal1", 1845.76, 418.0], ["TopMetal1", 1921.36, 418.0], ["TopMetal1", 1996.96, 418.0], ["TopMetal1", 2072.56, 418.0], ["TopMetal1", 2148.16, 418.0], ["TopMetal1", 2223.76, 418.0], ["TopMetal1", 2299.36, 418.0], ["TopMetal1", 2381.56, 418.0],
    ["TopMetal1", 10.76, 569.2], ["TopMetal1", 31.36, 569.2], ["TopMetal1", 106.96, 569.2], ["TopMetal1", 182.56, 569.2], ["TopMetal1", 258.16, 569.2], ["TopMetal1", 333.76, 569.2], ["TopMetal1", 409.36, 569.2], ["TopMetal1", 484.96, 569.2], ["TopMetal1", 560.56, 569.2], ["TopMetal1", 636.16, 569.2], ["TopMetal1", 711.76, 569.2], ["TopMetal1", 787.36, 569.2], ["TopMetal1", 862.96, 569.2], ["TopMetal1", 938.56, 569.2], ["TopMetal1", 1014.16, 569.2], ["TopMetal1", 1089.76, 569.2], ["TopMetal1", 1165.36, 569.2], ["TopMetal1", 1240.96, 569.2], ["TopMetal1", 1316.56, 569.2], ["TopMetal1", 1392.16, 569.2], ["TopMetal1", 1467.76, 569.2], ["TopMetal1", 1543.36, 569.2], ["TopMetal1", 1618.96, 569.2], ["TopMetal1", 1694.56, 569.2], ["TopMetal1", 1770.16, 569.2], ["TopMetal1", 1845.76, 569.2], ["TopMetal1", 1921.36, 569.2], ["TopMetal1", 1996.96, 569.2], ["TopMetal1", 2072.56, 569.2], ["TopMetal1", 2148.16, 569.2], ["TopMetal1", 2223.76, 569.2], ["TopMetal1", 2299.36, 569.2], ["TopMetal1", 2381.56, 569.2],
    ["TopMetal1", 10.76, 720.4], ["TopMetal1", 31.36, 720.4], ["TopMetal1", 106.96, 720.4], ["TopMetal1", 182.56, 720.4], ["TopMetal1", 258.16, 720.4], ["TopMetal1", 333.76, 720.4], ["TopMetal1", 409.36, 720.4], ["TopMetal1", 484.96, 720.4], ["TopMetal1", 560.56, 720.4], ["TopMetal1", 636.16, 720.4], ["TopMetal1", 711.76, 720.4], ["TopMetal1", 787.36, 720.4], ["TopMetal1", 862.96, 720.4], ["TopMetal1", 938.56, 720.4], ["TopMetal1", 1014.16, 720.4], ["TopMetal1", 1089.76, 720.4], ["TopMetal1", 1165.36, 720.4], ["TopMetal1", 1240.96, 720.4], ["TopMetal1", 1316.56, 720.4], ["TopMetal1", 1392.16, 720.4], ["TopMetal1", 1467.76, 720.4], ["TopMetal1", 1543.36, 720.4], ["TopMetal1", 1618.96, 720.4], ["TopMetal1", 1694.56, 720.4], ["TopMetal1", 1770.16, 720.4], ["TopMetal1", 1845.76, 720.4], ["TopMetal1", 1921.36, 720.4], ["TopMetal1", 1996.96, 720.4], ["TopMetal1", 2072.56, 720.4], ["TopMetal1", 2148.16, 720.4], ["TopMetal1", 2223.76, 720.4], ["TopMetal1", 2299.36, 720.4], ["TopMetal1", 2381.56, 720.4],
    ["TopMetal1", 10.76, 871.6], ["TopMetal1", 31.36, 871.6], ["TopMetal1", 106.96, 871.6], ["TopMetal1", 182.56, 871.6], ["TopMetal1", 258.16, 871.6], ["TopMetal1", 333.76, 871.6], ["TopMetal1", 409.36, 871.6], ["TopMetal1", 484.96, 871.6], ["TopMetal1", 560.56, 871.6], ["TopMetal1", 636.16, 871.6], ["TopMetal1", 711.76, 871.6], ["TopMetal1", 787.36, 871.6], ["TopMetal1", 862.96, 871.6], ["TopMetal1", 938.56, 871.6], ["TopMetal1", 1014.16, 871.6], ["TopMetal1", 1089.76, 871.6], ["TopMetal1", 1165.36, 871.6], ["TopMetal1", 1240.96, 871.6], ["TopMetal1", 1316.56, 871.6], ["TopMetal1", 1392.16, 871.6], ["TopMetal1", 1467.76, 871.6], ["TopMetal1", 1543.36, 871.6], ["TopMetal1", 1618.96, 871.6], ["TopMetal1", 1694.56, 871.6], ["TopMetal1", 1770.16, 871.6], ["TopMetal1", 1845.76, 871.6], ["TopMetal1", 1921.36, 871.6], ["TopMetal1", 1996.96, 871.6], ["TopMetal1", 2072.56, 871.6], ["TopMetal1", 2148.16, 871.6], ["TopMetal1", 2223.76, 871.6], ["TopMetal1", 2299.36, 871.6], ["TopMetal1", 2381.56, 871.6],
    ["TopMetal1", 10.76, 1022.8], ["TopMetal1", 31.36, 1022.8], ["TopMetal1", 106.96, 1022.8], ["TopMetal1", 182.56, 1022.8], ["TopMetal1", 258.16, 1022.8], ["TopMetal1", 333.76, 1022.8], ["TopMetal1", 409.36, 1022.8], ["TopMetal1", 484.96, 1022.8], ["TopMetal1", 560.56, 1022.8], ["TopMetal1", 636.16, 1022.8], ["TopMetal1", 711.76, 1022.8], ["TopMetal1", 787.36, 1022.8], ["TopMetal1", 862.96, 1022.8], ["TopMetal1", 938.56, 1022.8], ["TopMetal1", 1014.16, 1022.8], ["TopMetal1", 1089.76, 1022.8], ["TopMetal1", 1165.36, 1022.8], ["TopMetal1", 1240.96, 1022.8], ["TopMetal1", 1316.56, 1022.8], ["TopMetal1", 1392.16, 1022.8], ["TopMetal1", 1467.76, 1022.8], ["TopMetal1", 1543.36, 1022.8], ["TopMetal1", 1618.96, 1022.8], ["TopMetal1", 1694.56, 1022.8], ["TopMetal1", 1770.16, 1022.8], ["TopMetal1", 1845.76, 1022.8], ["TopMetal1", 1921.36, 1022.8], ["TopMetal1", 1996.96, 1022.8], ["TopMetal1", 2072.56, 1022.8], ["TopMetal1", 2148.16, 1022.8], ["TopMetal1", 2223.76, 1022.8], ["TopMetal1", 2299.36, 1022.8], ["TopMetal1", 2381.56, 1022.8],
    ["TopMetal1", 10.76, 1174.0], ["TopMetal1", 31.36, 1174.0], ["TopMetal1", 106.96, 1174.0], ["TopMetal1", 182.56, 1174.0], ["TopMetal1", 258.16, 1174.0], ["TopMetal1", 333.76, 1174.0], ["TopMetal1", 409.36, 1174.0], ["TopMetal1", 484.96, 1174.0], ["TopMetal1", 560.56, 1174.0], ["TopMetal1", 636.16, 1174.0], ["TopMetal1", 711.76, 1174.0], ["TopMetal1", 787.36, 1174.0], ["TopMetal1", 862.96, 1174.0], ["TopMetal1", 938.56, 1174.0], ["TopMetal1", 1014.16, 1174.0], ["TopMetal1", 1089.76, 1174.0], ["TopMetal1", 1165.36, 1174.0], ["TopMetal1", 1240.96, 1174.0], ["TopMetal1", 1316.56, 1174.0], ["TopMetal1", 1392.16, 1174.0], ["TopMetal1", 1467.76, 1174.0], ["TopMetal1", 1543.36, 1174.0], ["TopMetal1", 1618.96, 1174.0], ["TopMetal1", 1694.56, 1174.0], ["TopMetal1", 1770.16, 1174.0], ["TopMetal1", 1845.76, 1174.0], ["TopMetal1", 1921.36, 1174.0], ["TopMetal1", 1996.96, 1174.0], ["TopMetal1", 2072.56, 1174.0], ["TopMetal1", 2148.16, 1174.0], ["TopMetal1", 2223.76, 1174.0], ["TopMetal1", 2299.36, 1174.0], ["TopMetal1", 2381.56, 1174.0],
]
