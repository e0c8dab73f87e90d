# Utilization at the floorplan: standard cells and macros over the core, the keep-out included

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "utilization: FAIL: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells <= 0} {
  puts "utilization: FAIL: no core or no cells in $::env(ODB)"
  exit 1
}
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

puts [format "standard cells  %10.1f um2" $cells]
puts [format "macros          %10.1f um2" $macros]
puts [format "core            %10.1f um2" $core_area]
puts [format "utilization     %10.1f %%" $utilization]

# The outline is sized for 53%. Three points either way is about a tenth of the standard-cell area.
# A larger move means the outline no longer fits the netlist and has to be computed again.
if {$utilization < 50.0 || $utilization > 56.0} {
  puts "utilization: FAIL: outside 50 to 56%"
  exit 1
}
puts "utilization: PASS"
