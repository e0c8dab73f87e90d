# Floorplan and scan targets, held against the floorplan and placed databases
# (FLOORPLAN_ODB, PLACED_ODB, TARGET_UTILIZATION and MAX_ROUTING_LAYER from the environment)

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

foreach name {FLOORPLAN_ODB PLACED_ODB TARGET_UTILIZATION MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not given"
    exit 1
  }
}

# Flow settings
check {$::env(TARGET_UTILIZATION) == 53} "target utilization is 53% (set to $::env(TARGET_UTILIZATION))"
check {$::env(MAX_ROUTING_LAYER) in {M2 M3 M4 M5 M6 M7}} "signals route no higher than M7 (set to $::env(MAX_ROUTING_LAYER))"

# Utilization at the floorplan: cells and macros over the core
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN_ODB)
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
check {abs($utilization - $::env(TARGET_UTILIZATION)) <= 1.5} [format "utilization at the floorplan %.1f%%" $utilization]

# The placed design
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
check {$width / $height >= 1.5 && $width / $height <= 1.7} [format "outline %.1f x %.1f um, %.2f:1, long side south" $width $height [expr {$width / $height}]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]
check {$placed <= 65.0} [format "utilization after placement %.1f%% (at most 65%%)" $placed]

# Keep-out in the south-east corner: no cells, pins or signal wires, and blockages over it
set keepout [expr {round(35 * $dbu)}]
set left [expr {[$die xMax] - $keepout}]
set right [$die xMax]
set bottom [$die yMin]
set top [expr {[$die yMin] + $keepout}]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
    lappend intruders [$inst getName]
  }
}
check {![llength $intruders]} "no cell in the keep-out [lrange $intruders 0 4]"
set intruders {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $left $bottom $right $top]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
check {![llength $intruders]} "no pin in the keep-out [lrange $intruders 0 4]"
set intruders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [[$net getWire] getGeometry] {
    if {[overlaps $box $left $bottom $right $top]} {
      lappend intruders [$net getName]
      break
    }
  }
}
check {![llength $intruders]} "no signal wire in the keep-out [lrange $intruders 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
    set blocked 1
  }
}
check $blocked "a hard placement blockage covers the keep-out"
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $layers} {
    lappend missing $layer
  }
}
check {![llength $missing]} "routing obstructions on M1 to M7 cover the keep-out $missing"

# Macros: payload SRAMs upright in four columns flush with the north edge, each pair facing across
# its channel, endpoint SRAMs in the west strip, all pins on their layer's tracks
set columns {}
for {set port 0} {$port < 4} {incr port} {
  set pair {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*port${port}_*_ram*" [$inst getName]]} {
      lappend pair $inst
    }
  }
  check {[llength $pair] == 2} "port $port has two payload SRAMs"
  if {[llength $pair] != 2} {
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign $pair west east
  check {[[$west getBBox] yMax] == [$core yMax] && [[$east getBBox] yMax] == [$core yMax]} "port $port SRAMs flush with the north edge"
  check {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} "port $port SRAMs upright, pins facing ([$west getOrient] [$east getOrient])"
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  check {abs($channel - 20.0) < 0.5} [format "port %d channel %.2f um" $port $channel]
  lappend columns [list [[$west getBBox] xMin] [[$east getBBox] xMax]]
}
set strip_right [expr {[llength $columns] ? [lindex $columns 0 0] : [$core xMax]}]

# Placed density of each port column (review row R11): standard-cell area whose centre lies in the
# column, over the row area of the column that no macro or hard placement blockage covers. The
# specification plans about 50% in columns 0 to 2 and about 60% in column 3, beside the keep-out.
# A column may reach 70%, and column 3 may stand at most 15 points above the others' mean.
proc free_row_area {left right} {
  set block [ord::get_db_block]
  set covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend covers [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend covers [$blockage getBBox]
    }
  }
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $left)}]
    set x1 [expr {min([$box xMax], $right)}]
    if {$x1 <= $x0} {
      continue
    }
    # Covered stretches of this row inside the column, merged
    set spans {}
    foreach cover $covers {
      if {[$cover yMax] <= [$box yMin] || [$cover yMin] >= [$box yMax]} {
        continue
      }
      set c0 [expr {max([$cover xMin], $x0)}]
      set c1 [expr {min([$cover xMax], $x1)}]
      if {$c1 > $c0} {
        lappend spans [list $c0 $c1]
      }
    }
    set covered 0
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span c0 c1
      set c0 [expr {max($c0, $reach)}]
      if {$c1 > $c0} {
        incr covered [expr {$c1 - $c0}]
        set reach $c1
      }
    }
    set area [expr {$area + double($x1 - $x0 - $covered) * [$box dy]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}
if {[llength $columns] == 4} {
  set column_cells [lrepeat 4 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set port 0} {$port < 4} {incr port} {
      lassign [lindex $columns $port] column_left column_right
      if {$x >= $column_left && $x < $column_right} {
        lset column_cells $port [expr {[lindex $column_cells $port] + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  set densities {}
  for {set port 0} {$port < 4} {incr port} {
    lassign [lindex $columns $port] column_left column_right
    set free [free_row_area $column_left $column_right]
    set density [expr {$free > 0 ? 100.0 * [lindex $column_cells $port] / $free : 1000.0}]
    lappend densities $density
    check {$density <= 70.0} [format "column %d placed density %.1f%% (%.0f of %.0f um2 of free rows, at most 70%%)" \
      $port $density [lindex $column_cells $port] $free]
  }
  set others [expr {([lindex $densities 0] + [lindex $densities 1] + [lindex $densities 2]) / 3.0}]
  check {[lindex $densities 3] - $others <= 15.0} [format "column 3 beside the keep-out %.1f%% against %.1f%% in the others (at most 15 points above)" \
    [lindex $densities 3] $others]
} else {
  check 0 "placed density per column: the four columns were not found"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    check {[[$inst getBBox] xMax] <= $strip_right && [$inst getOrient] in {R0 MY}} "[$inst getName] upright in the west strip"
  }
}
set grid [$tech getManufacturingGrid]
set off_grid {}
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {![llength $off_grid]} "SRAMs on the manufacturing grid [lrange $off_grid 0 4]"
check {![llength $off_track]} "SRAM pins on their layer's tracks [lrange $off_track 0 4]"

# Pin sides
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {dma_wr_* west pe_req_* west link_* west rx_* north ahb_* north core_clk north hclk north
  pipe?_* south pipe_clk south}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong "[$bterm getName] unplaced"
    continue
  }
  dict for {pattern expected} $sides {
    if {[string match $pattern [$bterm getName]] && [side $bterm] ne $expected} {
      lappend wrong "[$bterm getName] [side $bterm]"
    }
  }
}
check {![llength $wrong]} "pins on their sides [lrange $wrong 0 4]"
set wrong {}
foreach bterm [$block getBTerms] {
  if {![regexp {^pipe([0-3])_} [$bterm getName]  -> lane] || [llength $columns] != 4} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [lindex $columns $lane] column_left column_right
  if {[$box xMin] < $column_left || [$box xMax] > $column_right} {
    lappend wrong [$bterm getName]
  }
}
check {![llength $wrong]} "each lane's pins under its own column [lrange $wrong 0 4]"
set clock [[lindex [[$block findBTerm pipe_clk] getBPins] 0] getBBox]
set lane1 [expr {[llength $columns] == 4 ? [lindex $columns 1 1] : 0}]
set lane2 [expr {[llength $columns] == 4 ? [lindex $columns 2 0] : 0}]
check {[$clock xMin] >= $lane1 - 2 * $dbu && [$clock xMax] <= $lane2 + 2 * $dbu} "pipe_clk between lanes 1 and 2"
set clock [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
check {[$clock xMin] - [$die xMin] < 5 * $dbu} "hclk at the north-west corner"
set clock [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
check {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) < 40 * $dbu} "core_clk in the middle of the north edge"

# Routing layers: pins and any signal wires no higher than M7
set top [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [[$net getWire] getGeometry] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top} {
      lappend high [$net getName]
      break
    }
  }
}
check {![llength $high]} "no signal pin or wire above M7 [lrange $high 0 4]"

# Scan chains: traced from each scan_in through SI and QN, past buffers and inverters, to scan_out
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {$net ne "NULL" && [llength $flops] <= $limit} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      return [expr {[$load getName] eq "scan_out\[$chain\]" ? $flops : {}}]
    }
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  return {}
}

set chains {}
set stitched 0
set expected {core_clk 13 pipe_clk 2 hclk 1}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [trace_chain $block $chain]
  if {![llength $flops]} {
    check 0 "scan chain $chain runs from scan_in to scan_out"
    continue
  }
  set roots [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
  check {[llength $roots] == 1} "scan chain $chain: [llength $flops] flops on [join $roots {, }]"
  dict lappend chains [lindex $roots 0] [llength $flops]
  incr stitched [llength $flops]
}
set total [llength [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
check {$stitched == $total} "every scan flop in a chain ($stitched of $total)"
dict for {root count} $expected {
  set lengths [expr {[dict exists $chains $root] ? [dict get $chains $root] : {}}]
  check {[llength $lengths] == $count} "$count chains on $root (found [llength $lengths])"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {$longest - $shortest <= 0.1 * $longest} "chains on $root balanced within 10% ($shortest to $longest)"
  }
}

# Supplies: every supply pin of every instance, macros included, on a supply net of its kind
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {![llength $unconnected]} "every supply pin on its supply net [lrange $unconnected 0 4]"

if {$failures} {
  puts "$failures floorplan or scan checks failed"
  exit 1
}
puts "All floorplan and scan checks passed"
