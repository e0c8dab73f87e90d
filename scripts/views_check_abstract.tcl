# Read-back of the LEF abstract in a fresh session, against the pins of the slow timing model (VIEWS from the environment)

proc fail {message} {
  puts "views check: FAIL: $message"
  exit 1
}

set views build/views
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
  set views $::env(VIEWS)
}
foreach file [list $views/txs.lef $views/txs_slow.lib] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/txs.lef
set master [[ord::get_db] findMaster txs]
if {$master eq "NULL"} {
  fail "$views/txs.lef has no macro txs"
}
if {![$master isBlock]} {
  fail "txs in $views/txs.lef is not a block"
}

# Pins, their directions and layers
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[llength $layers] == 0} {
    fail "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers $name [lsort -unique $layers]
  } else {
    dict set lef_pins $name [string tolower [$mterm getIoType]]
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [dict get $supply_layers $supply] ne {M8 M9}} {
    fail "supply pin $supply is not on M8 and M9 (layers: [expr {[dict exists $supply_layers $supply] ? [dict get $supply_layers $supply] : {none}}])"
  }
}

# Every routing layer up to M7 obstructed over the whole block
set width [expr {double([$master getWidth])}]
set height [expr {double([$master getHeight])}]
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fail "$layer is not obstructed over the whole block"
  }
}
foreach layer {M8 M9} {
  if {$layer in $covered} {
    fail "$layer is obstructed over the whole block, over the supply pins"
  }
}

# The same signal pins as the timing model
read_liberty $views/txs_slow.lib
set cell [get_lib_cells txs_slow/txs]
set lib_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } elseif {![$port is_pwr_gnd]} {
    dict set lib_pins [get_name $port] [sta::liberty_port_direction $port]
  }
}
$iterator finish
foreach name [dict keys $lef_pins] {
  if {![dict exists $lib_pins $name]} {
    fail "pin $name of txs.lef is not in txs_slow.lib"
  }
  if {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in txs.lef and [dict get $lib_pins $name] in txs_slow.lib"
  }
}
foreach name [dict keys $lib_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of txs_slow.lib is not in txs.lef"
  }
}
puts [format "views check: txs.lef %.3f x %.3f um, %d signal pins and VDD, VSS on M8 and M9, M1 to M7 obstructed" \
  [expr {$width / [[ord::get_db] getDbuPerMicron]}] [expr {$height / [[ord::get_db] getDbuPerMicron]}] [dict size $lef_pins]]
