# The grade's ECO for loads that a threshold voltage swap leaves over their slew limit
#
# flow/eco.tcl lists the pins still over a limit in its last electrical report. Each net's listed
# loads get a buffer of their own, placed in filler space at their centre, and no other cell moves.
# The nets whose pins change are listed for flow/eco_route.tcl, which routes them in windows of the
# database. The database is read fresh, so every other wire keeps its patches.

foreach name {ECO_INPUT ECO_REPORT ECO_OUTPUT ECO_NETS FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO split: $name is not set"
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over a limit, by the net that they load
set in [open $::env(ECO_REPORT)]
set report [split [read $in] "\n"]
close $in
set loads [dict create]
set section ""
foreach line $report {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
    continue
  }
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    continue
  }
  if {$section ne "slew"} {
    error "ECO split: $pin is over its $section limit, which a split does not mend"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO split: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {[$iterm isOutputSignal]} {
    error "ECO split: $pin is a driver, which a split does not mend"
  }
  dict lappend loads [[$iterm getNet] getName] $iterm
}
if {![dict size $loads]} {
  error "ECO split: no pin over a limit in [file tail $::env(ECO_REPORT)]"
}

# Placement in filler space
# A cell takes the nearest run of filler sites within 20 um of its anchor in a row of its height.
# The fillers under it are removed, and fill goes back into what is left over.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}

proc overlapping {insts x1 y1 x2 y2} {
  set found {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x2 && $x1 < [$bbox xMax] && [$bbox yMin] < $y2 && $y1 < [$bbox yMax]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_near {inst anchor_x anchor_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set radius [expr {20 * $::dbu}]
  set nearby [overlapping [[ord::get_db_block] getInsts] [expr {$anchor_x - 2 * $radius}] \
    [expr {$anchor_y - 2 * $radius}] [expr {$anchor_x + 2 * $radius}] [expr {$anchor_y + 2 * $radius}]]
  set candidates {}
  foreach row $::rows {
    lassign $row y orient x1 x2 site
    if {abs($y - $anchor_y) > $radius} {
      continue
    }
    set low [expr {max($x1, $anchor_x - $radius)}]
    set high [expr {min($x2 - $width, $anchor_x + $radius)}]
    set low [expr {$x1 + (($low - $x1 + $site - 1) / $site) * $site}]
    for {set x $low} {$x <= $high} {incr x $site} {
      lappend candidates [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $x $y $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    set under [overlapping $nearby $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set free 1
    foreach other $under {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    foreach filler $under {
      odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO split: %s at (%.3f, %.3f) um %s, %.2f um from its loads' centre, %d fillers removed" \
      [$inst getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient \
      [expr {$distance / double($::dbu)}] [llength $under]]
    return
  }
  error "ECO split: no free sites for [$inst getName] within 20 um"
}

# One buffer per net, driving that net's listed loads
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set touched {}
set index 0
dict for {name iterms} $loads {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set split_net [odb::dbNet_create $block eco_split_net_$index]
  set buffer [odb::dbInst_create $block $buffer_master eco_split_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  place_near $buffer $x $y
  puts "ECO split: eco_split_$index drives [llength $iterms] loads of $name"
  lappend touched $name eco_split_net_$index
  incr index
}

# Fill in the sites left over
filler_placement -prefix ECO_SPLIT_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
for {set i 0} {$i < $index} {incr i} {
  foreach iterm [[$block findInst eco_split_$i] getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "ECO split: eco_split_$i/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set out [open $::env(ECO_NETS) w]
puts $out [join $touched "\n"]
close $out
puts "ECO split: $index buffers added, [llength $touched] nets to route"
write_db $::env(ECO_OUTPUT)
puts "ECO split: done"
