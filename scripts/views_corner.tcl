# Liberty timing model and SPEF of txs at one corner (CORNER slow or fast, ODB and VIEWS from the environment)

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

set odb build/flow/results/asap7/txs/base/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
}
set views build/views
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
  set views $::env(VIEWS)
}
if {![file exists $odb]} {
  fail "$odb is missing"
}
if {![info exists ::env(CORNER)] || ![dict exists {slow SS fast FF} $::env(CORNER)]} {
  fail "CORNER must be slow or fast"
}
set corner $::env(CORNER)
file mkdir $views

# Only this corner's Liberty. With both corners loaded, the model of the fast corner would carry
# the slow corner's clock-to-output delays.
suppress_message STA 1212
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $group $vt $process in $library"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeram7_128x64.lib
read_db $odb
set block [ord::get_db_block]

# Functional constraints as sign-off reads them, with scan_en held low
if {[info exists ::env(SCAN_EN_FREE)]} {
  unset ::env(SCAN_EN_FREE)
}
set ::clock_tree_built 1
set ::ideal_clock_ports 1
read_sdc constraints/txs_func.sdc

# Extracted parasitics once the design is routed, placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $views/txs_$corner.spef
file delete -force $spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  puts "views: $odb is not routed, so the SPEF holds placement estimates"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef] || [file size $spef] == 0} {
  fail "no parasitics written to $spef"
}

# The integrator's clock tree drives the clock ports, and write_timing_model would count a driving
# cell there into every clock arc. ::ideal_clock_ports asks the constraints to leave these ports
# undriven. Where they still drive them, the driving cell is cleared in the SDC data, since OpenSTA
# has no command to remove one.
set data_ports {}
foreach port [all_inputs -no_clocks] {
  lappend data_ports [get_full_name $port]
}
set clock_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data_ports} {
    lappend clock_ports [get_full_name $port]
  }
}
if {[llength $clock_ports] == 0} {
  fail "no clock enters through an input port"
}
set cleared {}
foreach port $clock_ports {
  if {[get_property [sta::get_port_pin [get_ports $port]] slew_max] > 0.0} {
    sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL \
      [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
    lappend cleared $port
  }
}
if {[llength $cleared]} {
  puts "views: the constraints drive the clock ports [join $cleared {, }], so their driving cell is cleared here"
}
foreach port $clock_ports {
  set slew [get_property [sta::get_port_pin [get_ports $port]] slew_max]
  if {$slew != 0.0} {
    fail "clock port $port is still driven (slew $slew)"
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

set lib $views/txs_$corner.lib
file delete -force $lib
write_timing_model -library_name txs_$corner -cell_name txs $lib.model
if {![file exists $lib.model] || [file size $lib.model] == 0} {
  fail "no timing model written to $lib.model"
}

# The model lists the supply ports as plain inputs. They become supply pins as in the kit's Liberty.
set file [open $lib.model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  fail "no nominal voltage in $lib.model"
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
    fail "supply port $name is not a single plain pin in $lib.model"
  }
  append maps [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $voltage : 0}]]
}
if {[regsub -all {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text] != 1} {
  fail "no place for the voltage maps in $lib.model"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
file delete $lib.model
puts "views: $corner corner, [expr {$routed ? {extracted} : {estimated}}] parasitics, clock ports [join $clock_ports {, }] undriven, $lib written"
