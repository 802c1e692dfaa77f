set sdc [flow_setting FLOW_SDC constraints/fog_chip_func.sdc]
read_sdc $sdc
source $platform/setRC.tcl
