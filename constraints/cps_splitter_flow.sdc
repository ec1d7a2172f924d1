set sdc_mode flow
source constraints/cps_splitter.sdc
