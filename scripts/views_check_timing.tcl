# Flat port timing of the netlist view at one corner and mode, for the check of the timing model (VIEWS, CORNER, MODE from the environment)

proc fail {message} {
  puts "views check: FAIL: $message"
  exit 1
}

foreach name {VIEWS CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode unknown"
}
set sdc $views/work/txs_${mode}_${corner}_undriven.sdc
foreach file [list $views/txs.v $views/txs_$corner.spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
source [file dirname [info script]]/views_probe.tcl

# Netlist on the kit's Liberty of the corner
suppress_msg 1212
source [file dirname [info script]]/views_liberty.tcl
read_corner_liberty $corner $views/work/liberty_$corner
read_verilog $views/txs.v
if {![link_design txs]} {
  fail "$views/txs.v does not link"
}

# Parasitics on every driver that has a load. Unused inputs such as pe_req_data[127:96] have none.
read_spef $views/txs_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> unannotated unannotated_list partial partial_list]} {
  fail "no parasitic annotation report: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers partly annotated in $views/txs_$corner.spef, the first [lindex $partial_list 0]"
}
if {[llength $unannotated_list] != $unannotated} {
  fail "the list of $unannotated unannotated drivers has [llength $unannotated_list] names"
}
set missing {}
foreach name $unannotated_list {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $net] != 1} {
      fail "no net for port $name"
    }
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] == 0} {
      continue
    }
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads have no parasitics in $views/txs_$corner.spef, the first [lindex $missing 0]"
}

# Port slacks
set taken [probe_constraints $sdc]
set slacks [port_slacks]
set table $views/work/port_slack_${mode}_$corner.tsv
set file [open $table w]
set timed 0
dict for {port values} $slacks {
  dict for {property slack} $values {
    puts $file "$port\t$property\t$slack"
    if {$slack ne "INF"} {
      incr timed
    }
  }
}
close $file
if {$timed == 0} {
  fail "no port of the netlist is timed"
}
puts "views check: flat netlist at $corner in $mode, $unannotated unloaded drivers without parasitics, $taken lines of $sdc, $timed port slacks in $table"
