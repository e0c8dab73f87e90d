# After the clock tree: the grade's lane leaves, release 1.3's split of spread core_clk drivers,
# then release 1.0's step

source $::env(PROJECT_HOME)/grade/lane_tree.tcl
if {[info exists ::env(GRADE_CORE_SPLIT_UM)] && $::env(GRADE_CORE_SPLIT_UM) ne ""} {
  source $::env(PROJECT_HOME)/grade/core_tree.tcl
}
source $::env(FLOW_SCRIPTS)/cts_finish.tcl
