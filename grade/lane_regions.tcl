# Placement regions for each lane's FIFO and gearbox, above the lane's pins (ODB, and LANE_BAND with
# the region's bottom and top in um, from the environment). The FIFO is written 132 bits wide from
# its builder and read 37 bits wide towards the pins, so the placer can draw it and the gearbox up to
# the builder, far from the rest of the pipe_clk tree (run repair-3). Each region is 36 um wide,
# centred on the lane's data pins, and starts above any hard blockage that it would cross. An empty
# LANE_BAND removes the regions again after global placement: the detailed placer's improvement
# passes moved 63 cells out of them and then failed its own region check (DPL-0033, run repair-3).
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lane {0 1 2 3} {
  set old_group [$block findGroup lane${lane}_group]
  if {$old_group ne "NULL"} {
    odb::dbGroup_destroy $old_group
  }
  set old [$block findRegion lane${lane}_region]
  if {$old ne "NULL"} {
    odb::dbRegion_destroy $old
  }
}
if {$::env(LANE_BAND) eq ""} {
  puts "lane regions removed"
  write_db $::env(ODB)
  exit
}
lassign $::env(LANE_BAND) band_bottom band_top

foreach lane {0 1 2 3} {
  set name lane${lane}_region

  # Centre of the lane's data pins
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "pipe${lane}_tx_data*" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set left [expr {$centre - 18.0}]
  set right [expr {$centre + 18.0}]
  set bottom $band_bottom
  set top $band_top

  # Above the keep-out, where the band crosses it
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] / $dbu < $right && [$box xMax] / $dbu > $left && [$box yMin] / $dbu < $top && [$box yMax] / $dbu > $bottom} {
      set shift [expr {[$box yMax] / double($dbu) + 1.0 - $bottom}]
      set bottom [expr {$bottom + $shift}]
      set top [expr {$top + $shift}]
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($left * $dbu)}] [expr {int($bottom * $dbu)}] [expr {int($right * $dbu)}] [expr {int($top * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_group]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string match "port${lane}_fifo.*" $inst_name] || [string match "port${lane}_gearbox.*" $inst_name]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "lane %d: %d cells of its FIFO and gearbox in (%.1f, %.1f) to (%.1f, %.1f)" $lane $count $left $bottom $right $top]
}

write_db $::env(ODB)
