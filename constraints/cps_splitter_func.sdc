set sdc_mode func
source constraints/cps_splitter.sdc
