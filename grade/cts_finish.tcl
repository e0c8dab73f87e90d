# After the clock tree: the grade's lane leaves, release 1.3's steps on the core_clk drivers and
# pipe_clk's root, then release 1.0's step

source $::env(PROJECT_HOME)/grade/lane_tree.tcl
if {[info exists ::env(GRADE_CORE_SPLIT_UM)] && $::env(GRADE_CORE_SPLIT_UM) ne ""} {
  source $::env(PROJECT_HOME)/grade/core_tree.tcl
}
if {[info exists ::env(GRADE_PIPE_DELAY)] && $::env(GRADE_PIPE_DELAY) ne ""} {
  source $::env(PROJECT_HOME)/grade/pipe_delay.tcl
}
source $::env(FLOW_SCRIPTS)/cts_finish.tcl
