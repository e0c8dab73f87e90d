# LEF abstract, netlist and parasitics of txs (ODB and VIEWS from the environment)

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

foreach name {ODB VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set odb $::env(ODB)
set views $::env(VIEWS)
if {![file exists $odb]} {
  fail "$odb is missing"
}
file mkdir $views
read_db $odb
set block [ord::get_db_block]

# Abstract
# Every layer that holds a shape is obstructed in full, which suits M1 to M7 where the signals
# route. On M8 and M9 that would bury the supply pins, so their obstructions are written again
# from what lies there beside the pins: the keep-out and any supply wire that is not a pin.
set lef $views/txs.lef
file delete -force $lef
write_abstract_lef -bloat_occupied_layers $lef.full

set dbu [$block getDbUnitsPerMicron]
set mesh_layers {M8 M9}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set mesh_obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $mesh_layers} {
    dict lappend mesh_obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {$layer in $mesh_layers && [list $layer {*}$rect] ni $pin_boxes} {
        dict lappend mesh_obstructions $layer $rect
      }
    }
  }
}

# Replace the full obstruction of each mesh layer in the OBS section
set input [open $lef.full]
set output [open $lef w]
set section ""
set skipping 0
set replaced {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "OBS" && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
    set skipping [expr {$layer in $mesh_layers}]
    if {$skipping} {
      lappend replaced $layer
    }
    if {$skipping && [dict exists $mesh_obstructions $layer]} {
      puts $output $line
      foreach rect [dict get $mesh_obstructions $layer] {
        puts $output [format "%s RECT  %s ;" $indent [join [lmap value $rect {expr {double($value) / $dbu}}]]]
      }
    }
    if {$skipping} {
      continue
    }
  } elseif {$skipping && [regexp {^\s*RECT\s} $line]} {
    continue
  } else {
    set skipping 0
  }
  puts $output $line
}
close $input
close $output
file delete $lef.full
foreach layer [dict keys $mesh_obstructions] {
  if {$layer ni $replaced} {
    fail "the abstract has no obstruction on $layer to replace"
  }
}

# Netlist without fill, decap and taps, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [string match ENDCAP* [$master getType]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
set netlist $views/txs.v
file delete -force $netlist
write_verilog -remove_cells $physical $netlist

# Parasitics
# The kit's extraction rules describe one corner, as in sign-off's extraction, so the three corners
# take one extraction. A database that is not routed has no views.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$odb is not routed"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $views/txs_SS.spef
file delete -force $spef
write_spef $spef
foreach corner {TT FF} {
  file copy -force $spef $views/txs_$corner.spef
}

foreach file [list $lef $netlist $spef $views/txs_TT.spef $views/txs_FF.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file was not written"
  }
}
puts "views: abstract, netlist and parasitics of $odb, [llength $physical] physical-only masters left out"
