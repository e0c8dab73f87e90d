# Timing after global routing, from its parasitics
estimate_parasitics -global_routing
set ::stage_report_name 5_1_grt
source $::env(FLOW_SCRIPTS)/stage_report.tcl
