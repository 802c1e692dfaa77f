# the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_enable]
source [file join [file dirname [info script]] test.sdc]
