# Timing after global routing, from its parasitics, with the lane outputs timed again
unset_path_exceptions -to [get_clocks {txclk0 txclk1 txclk2 txclk3}]
estimate_parasitics -global_routing
set ::stage_report_name 5_1_grt
source $::env(FLOW_SCRIPTS)/stage_report.tcl
