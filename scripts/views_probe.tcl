# Port timing of txs under plain probe constraints, alike for the flat netlist and the timing model

# Clocks, case analysis, loads and false paths from the constraints the model was written with, and
# every port against every clock at the clock's edge. Uncertainty, derates, path bounds and the port
# budgets stay out, since the model holds none of them: the comparison is of delays alone. The clocks
# are kept apart, so each port is timed against the clocks of its own registers; across two clocks
# the edges that OpenSTA pairs depend on the periods alone. The clocks are propagated for the model
# too, whose arcs hold the tree's latency: with an ideal clock OpenSTA moves the model's checks by its
# clock tree path.
proc probe_constraints {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file

  # The constraints derive their figures from variables set ahead of the first clock (the core
  # period), so that part runs whole.
  set first_clock [string first "\ncreate_clock" $text]
  if {$first_clock < 0} {
    fail "no create_clock in $sdc"
  }
  uplevel #0 [string range $text 0 $first_clock]

  set taken 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(create_clock|set_case_analysis|set_load|set_false_path)\s} $line]} {
      uplevel #0 $line
      incr taken
    }
  }
  if {[llength [all_clocks]] == 0} {
    fail "no clock in $sdc"
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  return $taken
}

# {port {slack_max_rise ps ...}}, INF where no path goes through the port. OpenSTA gives an input
# that drives nothing a slack of 0.
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set unused [expr {[get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]] == 0}]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {$unused || ($slack ne "INF" && abs($slack) > 1e20)} {
        set slack INF
      }
      dict set found [get_full_name $port] $property $slack
    }
  }
  return $found
}
