source constraints/cps_splitter_flow.sdc

# the ring clock left undefined, so the ring registers are unclocked and their inputs unconstrained
delete_clock [get_clocks clk_ring]
