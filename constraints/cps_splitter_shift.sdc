set sdc_mode shift
source constraints/cps_splitter.sdc
