# Each lane's FIFO and gearbox in a block above its pins, fixed for global placement (ODB, and
# LANE_BLOCK with the block's bottom in um and the fraction of each row that it fills, from the
# environment). An empty LANE_BLOCK releases the cells again for detailed placement.
# The FIFO is written 132 bits wide from its builder and read 37 bits wide towards the pins, so the
# placer can draw it and the gearbox up to the builder, far from the rest of the pipe_clk tree (run
# repair-3). Regions kept them at the pins but took their whole area from every other cell (run
# repair-4), so the cells are placed here in rows, in name order, and held while the rest is placed.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lane_cells {block lane} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "port${lane}_fifo.*" $name] || [string match "port${lane}_gearbox.*" $name]} {
      lappend cells [list $name $inst]
    }
  }
  return [lsort -dictionary -index 0 $cells]
}

# Lane regions of an earlier flow, which wrote them into the floorplan database, are removed
foreach lane {0 1 2 3} {
  set group [$block findGroup lane${lane}_group]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion lane${lane}_region]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Released first, so that a second run on the same database starts from loose cells
foreach lane {0 1 2 3} {
  foreach cell [lane_cells $block $lane] {
    [lindex $cell 1] setPlacementStatus PLACED
  }
}
if {$::env(LANE_BLOCK) eq ""} {
  puts "lane blocks released"
  write_db $::env(ODB)
  exit
}
lassign $::env(LANE_BLOCK) block_bottom fill

set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]

foreach lane {0 1 2 3} {
  # 36 um wide, centred on the lane's data pins
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "pipe${lane}_tx_data*" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set left [expr {int($centre - 18.0 * $dbu)}]
  set right [expr {int($centre + 18.0 * $dbu)}]
  set bottom [expr {int($block_bottom * $dbu)}]

  # Above the keep-out, where the block crosses it
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMax] > $bottom} {
      set bottom [expr {[$box yMax] + $dbu}]
    }
  }

  # Fixed cells in the way (taps)
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Row by row from the bottom, each cell followed by a gap that leaves the row at the given fill
  set cells [lane_cells $block $lane]
  set index 0
  set top $bottom
  foreach entry $rows {
    if {$index >= [llength $cells]} {
      break
    }
    lassign $entry row_y row
    if {$row_y < $bottom} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set row_top [$row_box yMax]
    set x [expr {$left - ($left - [$row_box xMin]) % $site_width + $site_width}]
    while {$index < [llength $cells]} {
      set inst [lindex $cells $index 1]
      set width [[$inst getMaster] getWidth]
      set clash 0
      foreach box $taken {
        lassign $box box_left box_bottom box_right box_top
        if {$box_bottom < $row_top && $box_top > $row_y && $box_left < $x + $width && $box_right > $x} {
          set x [expr {$box_right + ($site_width - ($box_right - [$row_box xMin]) % $site_width) % $site_width}]
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      if {$x + $width > $right} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set top $row_top
      incr index
      set x [expr {$x + int(ceil($width / $fill / $site_width)) * $site_width}]
    }
  }
  if {$index < [llength $cells]} {
    puts "lane $lane: only $index of [llength $cells] cells found a place"
    exit 1
  }
  puts [format "lane %d: %d cells of its FIFO and gearbox fixed in (%.1f, %.1f) to (%.1f, %.1f)" $lane $index \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}

write_db $::env(ODB)
