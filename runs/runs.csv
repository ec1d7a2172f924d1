run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,loop_slack_ns,record
01,d5cd9f9,synthesis,,,,,,573592,,01_first_synthesis.rst
