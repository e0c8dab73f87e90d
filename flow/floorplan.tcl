# Outline and keep-out of txs, ahead of the stock floorplan step

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells and macros as synthesized, each flop counted at the size of the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF[HL]QNx} [$master getName]]} {
    set master [$db findMaster [string map {DFFHQNx SDFHx DFFLQNx SDFLx} [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of 1.6:1, long side south, at the target utilization. The width steps by 0.432 um (sites and
# M5 tracks), the height by 2.16 um (rows and M4 tracks), so that macros flush with the north edge
# land on track.
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {0.432 * round(sqrt(1.6 * $core_area) / 0.432)}]
set height [expr {2.16 * round($core_area / $width / 2.16)}]

# The speed grade keeps release 1.0's core, whatever its own netlist's area
if {[info exists ::env(TXS_CORE_SIZE)]} {
  lassign $::env(TXS_CORE_SIZE) width height
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]

# A margin of 2.16 um keeps the outer rails and their vias inside the die and the core on the same grids.
set margin 2.16
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# Keep-out for the PHY's PLL and supply filter in the south-east corner: no cells, and obstructions
# on every layer, so that neither signal routes nor the supply mesh and its pins enter it
set keepout [expr {35 * $dbu}]
set right [expr {round(($width + 2 * $margin) * $dbu)}]
odb::dbBlockage_create $block [expr {$right - $keepout}] 0 $right $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [expr {$right - $keepout}] 0 $right $keepout
}
