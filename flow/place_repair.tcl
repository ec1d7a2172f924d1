# Setup is repaired at both corners before legalization. Hold waits for the clock tree, since the SRAM clocks are
# planned to lead their registers.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
