source constraints/cps_splitter_flow.sdc

# a budget for a port that the design does not have
set_input_delay 1.0 -clock clk [get_ports shot_strobe]
