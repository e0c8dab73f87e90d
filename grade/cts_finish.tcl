# After the clock tree: the grade's lane leaves, then release 1.0's step

source $::env(PROJECT_HOME)/grade/lane_tree.tcl
source $::env(FLOW_SCRIPTS)/cts_finish.tcl
