# Liberty timing model of txs at one corner and mode (ODB, VIEWS, CORNER SS, TT or FF and MODE func or shift from the environment)

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

foreach name {ODB VIEWS CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set odb $::env(ODB)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
if {$mode ni {func shift}} {
  fail "mode $mode is not func or shift"
}
set spef $views/txs_$corner.spef
foreach file [list $odb $spef constraints/txs_$mode.sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Only this corner's Liberty. With several corners loaded, the model takes the slow corner's
# clock-to-output delays at every corner.
suppress_message STA 1212
source [file dirname [info script]]/views_liberty.tcl
read_corner_liberty $corner $views/work/liberty_$corner
read_db $odb
set block [ord::get_db_block]
read_spef $spef

# Constraints without driving cells
# write_timing_model counts the driving cell of a clock port into every arc, about 25 ps, and OpenSTA
# has no command to remove one, so the model is written from a copy of the constraints without them.
# The copy is kept beside the views for the timing check.
if {[info exists ::env(SCAN_EN_FREE)]} {
  unset ::env(SCAN_EN_FREE)
}
set file [open constraints/txs_$mode.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  fail "constraints/txs_$mode.sdc has no set_driving_cell to leave out"
}
file mkdir $views/work
set sdc $views/work/txs_${mode}_${corner}_undriven.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc

foreach port [all_inputs] {
  set slew [get_property [sta::get_port_pin $port] slew_max]
  if {$slew != 0.0} {
    fail "input [get_full_name $port] is still driven (slew $slew)"
  }
}

# The forwarded clocks are defined on output ports, and the model would give each of those ports
# arcs from itself. Without them the ports get their arcs from pipe_clk, and the integrator defines
# the forwarded clocks on the instance pins.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# The model takes no derate, so that the integrator's derates at the parent are not counted twice
unset_timing_derate

set model $views/work/txs_${mode}_$corner.model
file delete -force $model
write_timing_model -library_name txs_${mode}_$corner -cell_name txs $model
if {![file exists $model] || [file size $model] == 0} {
  fail "no timing model written to $model"
}

# The model lists the supply ports as plain inputs. They become supply pins as in the kit's Liberty.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  fail "no nominal voltage in $model"
}
set maps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pattern [format {pin\("%s"\) \{[^{}]*\}} $name]
  set kind [dict get {POWER primary_power GROUND primary_ground} $type]
  set replacement [format "pg_pin (%s) {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" $name $kind $name]
  if {[regsub -all $pattern $text $replacement text] != 1} {
    fail "supply port $name is not a single plain pin in $model"
  }
  append maps [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $voltage : 0}]]
}
if {[regsub -all {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text] != 1} {
  fail "no place for the voltage maps in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

# Arrivals at the outputs at each load of the model's tables
# The model's output tables miss the flat arrival by up to 79 ps on the scan outputs at SS (route-4),
# keep only the latest arrival, which a hold check at the parent would take for the earliest, and
# pair one edge's rise with the other edge's fall on the forwarded clocks. views_model.py writes the
# output tables of a library for max analysis and of one for min analysis from the arrivals measured
# here.
set loads [lsort -real -unique [concat {*}[lmap {-> values} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {split [string map {" " ""} $values] ,}]]]
if {[llength $loads] < 2} {
  fail "no load index in $model"
}
set arrivals $views/work/txs_${mode}_$corner.arrivals
set file [open $arrivals w]
foreach clock [all_clocks] {
  puts $file [format "clock\t%s\t%.3f\t%.3f" [get_name $clock] {*}[lmap time [$clock waveform] {expr {$time * 1e12}}]]
}
set measured 0
foreach load $loads {
  set_load $load [all_outputs]
  sta::find_timing_cmd 0
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach min_max {min max} {
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
        if {$path ne "NULL"} {
          puts $file [format "arrival\t%s\t%s\t%s\t%s\t%.4f" [get_full_name $port] $load $min_max $edge [expr {[$path arrival] * 1e12}]]
          incr measured
        }
      }
    }
  }
}
close $file
if {$measured == 0} {
  fail "no arrival at any output"
}
puts "views: $mode mode at $corner, $model and $arrivals written from $odb"
