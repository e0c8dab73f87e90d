# Supplies of the buffers that placement repair added, which the flow leaves unconnected
global_connect

# Setup timing per clock at the slow corner after detailed placement, with the worst paths

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set out [open $report w]

# WNS and TNS per capture clock, over every violating endpoint
puts $out [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
# A search frees the paths of the one before it, so each list is used up before the next search.
foreach clock {core_clk pipe_clk hclk txclk0 txclk1 txclk2 txclk3} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 200000 \
    -endpoint_path_count 1 -corner slow -slack_max 0.0]
  set failing [llength $paths]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts $out [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns $failing]
}
close $out

# The worst endpoints and paths of each clock
foreach clock {core_clk pipe_clk hclk txclk0 txclk1 txclk2 txclk3} {
  report_checks -path_group $clock -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_group $clock -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
}
puts "Placement timing in $report"
