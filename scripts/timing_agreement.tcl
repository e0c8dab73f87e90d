# The flow's own timing of a routed database at a list of endpoints, as the ECO stage sees it: both
# corners in one session, the platform's extraction rules, the constraints of one mode. Reads
# ODB, MODE, ENDPOINTS (lines: corner slow|fast, check max|min, endpoint pin or port) and writes
# OUT (the same lines with the slack in ps, or "none" where the endpoint has no path).
# Called by scripts/timing_agreement.py, which compares the result with a sign-off run.

proc fail {message} {
  puts "timing-agreement: FAIL: $message"
  exit 1
}
foreach name {ODB MODE ENDPOINTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
foreach name {ODB ENDPOINTS} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) is missing"
  }
}

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${name}_nldm_${version}.lib*]
      if {[llength $found] != 1} {
        fail "no single Liberty file for $group $vt $name"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  read_liberty -corner $corner $library/fakeram_256x128.lib
  read_liberty -corner $corner $library/fakeram7_128x64.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/txs_$::env(MODE).sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set in [open $::env(ENDPOINTS)]
set out [open $::env(OUT) w]
set count 0
while {[gets $in line] >= 0} {
  if {[llength $line] != 3} {
    fail "unread endpoint line: $line"
  }
  lassign $line corner check name
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    puts $out "$corner $check $name missing"
    continue
  }
  set ends [find_timing_paths -to $object -path_delay $check -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    puts $out "$corner $check $name none"
  } else {
    puts $out "$corner $check $name [format %.2f [get_property [lindex $ends 0] slack]]"
  }
  incr count
}
close $in
close $out
puts "timing-agreement: $count endpoints timed in mode $::env(MODE), $::env(OUT)"
