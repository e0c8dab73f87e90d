# Size of the synthesized netlist, by yosys stat (NETLIST, LIBS and REPORT from the environment)
yosys -import

set liberty {}
foreach lib $::env(LIBS) {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}
read_verilog $::env(NETLIST)
hierarchy -top txs
set stat [tee -q -s result.string stat -json {*}$liberty]

regexp {"design": \{.*?"num_cells":\s+(\d+).*?"area":\s+([0-9.]+).*?"num_cells_by_type": \{([^\}]*)\}} $stat -> cells area types
set flops 0
set macros 0
set macro_area 0.0
foreach {-> type count} [regexp -all -inline {"([^"]+)":\s+(\d+)} $types] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    incr flops $count
  }
  if {[string match fakeram* $type]} {
    incr macros $count
  }
}

set out [open $::env(REPORT) w]
puts $out "netlist      $::env(NETLIST)"
puts $out "cells        $cells"
puts $out "flops        $flops"
puts $out "macros       $macros"
puts $out [format "area_um2     %.1f" $area]
close $out
