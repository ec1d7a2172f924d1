# Setup is repaired at both corners before legalization. Hold waits for the clock tree, since the SRAM clocks are
# planned to lead their registers.
# The entry gates came with the spares after the global placement, so the constraints are read again for the
# margin behind them.
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
