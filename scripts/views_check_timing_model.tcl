# Timing models of one corner and mode, for max and for min analysis, against the flat port timing of the netlist (VIEWS, CORNER, MODE, TOLERANCE in ps from the environment)

proc fail {message} {
  puts "views check: FAIL: $message"
  exit 1
}

foreach name {VIEWS CORNER MODE TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set tolerance $::env(TOLERANCE)
set lib $views/txs_${mode}_$corner.lib
set lib_min $views/txs_${mode}_${corner}_min.lib
set sdc $views/work/txs_${mode}_${corner}_undriven.sdc
set table $views/work/port_slack_${mode}_$corner.tsv
foreach file [list $views/txs.v $lib $lib_min $sdc $table] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
source [file dirname [info script]]/views_probe.tcl

# Ports of the netlist
set file [open $views/txs.v]
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;\s*$} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z_0-9]+\s+\S+\s*\()} $line] && [llength $declarations]} {
    break
  }
}
close $file
if {[llength $declarations] == 0} {
  fail "no port declarations in $views/txs.v"
}

# The models in a level of their own
read_liberty -max $lib
read_liberty -min $lib_min
set cell [get_lib_cells txs_${mode}_$corner/txs]
if {[llength $cell] != 1} {
  fail "no cell txs in $lib"
}
if {[llength [get_lib_cells -quiet txs_${mode}_${corner}_min/txs]] != 1} {
  fail "no cell txs in $lib_min"
}
set wrapper $views/work/txs_wrapper_${mode}_$corner.v
set file [open $wrapper w]
puts $file "module txs_wrapper ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  puts $file "  [join $declaration { }];"
}
puts $file "  txs u_txs ([join [lmap declaration $declarations {format {.%s(%s)} [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {![link_design txs_wrapper]} {
  fail "the model does not link in $wrapper"
}

# The same pins as the netlist's ports
set pins {}
set supplies {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } elseif {[$port is_pwr_gnd]} {
    dict set supplies [get_name $port] [sta::liberty_port_direction $port]
  } else {
    dict set pins [get_name $port] [sta::liberty_port_direction $port]
  }
}
$iterator finish
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  fail "$lib has the supply pins {$supplies}, not VDD and VSS"
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    fail "port $name of the netlist is missing in $lib"
  }
  if {[dict get $pins $name] ne [dict get $ports $name]} {
    fail "port $name is [dict get $ports $name] in the netlist and [dict get $pins $name] in $lib"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    fail "pin $name of $lib is not a port of the netlist"
  }
}

# Port slacks against the flat netlist's
probe_constraints $sdc
set slacks [port_slacks]
set file [open $table]
set compared 0
set worst 0.0
set worst_at {}
set missed 0
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\t(slack_(?:max|min)_(?:rise|fall))\t(INF|-?[0-9.eE+-]+)$} $line -> port property flat]} {
    fail "unparsed line in $table: $line"
  }
  if {![dict exists $slacks $port $property]} {
    fail "port $port of the flat timing has no $property in the model"
  }
  set model [dict get $slacks $port $property]
  incr compared
  if {$flat eq "INF" || $model eq "INF"} {
    if {$flat ne $model} {
      if {$missed < 20} {
        puts "views check: $port $property is $flat ps flat and $model ps in the model"
      }
      incr missed
    }
    continue
  }
  set difference [expr {$model - $flat}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_at "$port $property"
  }
  if {abs($difference) > $tolerance} {
    if {$missed < 20} {
      puts [format "views check: %s %s is %.2f ps flat and %.2f ps in the model" $port $property $flat $model]
    }
    incr missed
  }
}
close $file
if {$compared != 4 * [dict size $slacks]} {
  fail "$table holds $compared slacks and the model [expr {4 * [dict size $slacks]}]"
}
if {$missed} {
  fail [format "%d of %d port slacks of %s and its min model differ from the flat netlist's by more than %s ps, the largest by %.2f ps at %s" \
    $missed $compared $lib $tolerance $worst $worst_at]
}
puts [format "views check: %s and its min model, %d port slacks within %s ps of the flat netlist's, the largest difference %.2f ps at %s" \
  $lib $compared $tolerance $worst $worst_at]
