# the scan flops shift their chains
set_case_analysis 1 [get_ports scan_enable]
source [file join [file dirname [info script]] test.sdc]
