# the functional constraints with the test controls left free, so that repair also sees the shift paths
source $::env(CRX_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
