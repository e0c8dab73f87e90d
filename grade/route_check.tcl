# Spacing markers that the detailed router's last pass left unreported, and the nets that they touch
#
# In run grade-3 the router ended with 0 violations, and its own check on the routed database found
# one corner spacing marker on M3 between two signal nets, which sign-off's routing and drc checks
# then reported. The check runs here twice, in four strips with one gcell grid and in five with
# another, since a marker on a gcell or strip edge can be an artefact of the cut. A marker seen both
# times is kept, and its signal nets are written to ROUTE_CHECK_NETS for grade/route_repair.tcl.
#
# The check covers the whole die, or, with ROUTE_CHECK_AROUND naming a file of nets, the box of
# those nets' pins grown by 5 um: after a repair only those nets have new wires, and they run
# within their pins' box but for short detours.

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ROUTE_CHECK_INPUT ROUTE_CHECK_NETS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "Route check: $name is not set"
  }
}

read_db $::env(ROUTE_CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A signal net of the database by the name that a marker gives, whose brackets the database may hold
# escaped
proc marker_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "Route check: no net $name"
}

set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[env_var_exists_and_non_empty ROUTE_CHECK_AROUND]} {
  set area {}
  set in [open $::env(ROUTE_CHECK_AROUND)]
  set names [split [read $in]]
  close $in
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [marker_net $block $name]
    if {[$net getWire] eq "NULL"} {
      error "Route check: net $name has no wire"
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area ax1 ay1 ax2 ay2
        set area [list [expr {min($ax1, [$box xMin])}] [expr {min($ay1, [$box yMin])}] \
          [expr {max($ax2, [$box xMax])}] [expr {max($ay2, [$box yMax])}]]
      }
    }
  }
  if {$area eq ""} {
    error "Route check: $::env(ROUTE_CHECK_AROUND) names no net"
  }
  set grow [expr {5 * $dbu}]
  lassign $area ax1 ay1 ax2 ay2
  set area [list [expr {max([$die xMin], $ax1 - $grow)}] [expr {max([$die yMin], $ay1 - $grow)}] \
    [expr {min([$die xMax], $ax2 + $grow)}] [expr {min([$die yMax], $ay2 + $grow)}]]
}
lassign $area area_x1 area_y1 area_x2 area_y2
puts "Route check: area ([expr {$area_x1 / double($dbu)}], [expr {$area_y1 / double($dbu)}]) - ([expr {$area_x2 / double($dbu)}], [expr {$area_y2 / double($dbu)}]) um"
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]

set seen {}
foreach step_um {1.87 2.47} strips {4 5} {
  set step [expr {round($step_um * $dbu)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

  set markers [dict create]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set x1 [expr {$area_x1 + $strip * ($area_x2 - $area_x1) / $strips}]
    set x2 [expr {$area_x1 + ($strip + 1) * ($area_x2 - $area_x1) / $strips}]
    set report $::env(REPORTS_DIR)/route_check_${step_um}_$strip.rpt
    drt::check_drc -box [list $x1 $area_y1 $x2 $area_y2] -output_file $report

    set in [open $report]
    set kind ""
    set sources {}
    foreach line [split [read $in] \n] {
      if {[regexp {^violation type: (.*)$} $line -> kind]} {
        set sources {}
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
        set sources [string trim $text]
      } elseif {[regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $line -> bx1 by1 bx2 by2 layer]} {
        dict set markers [list $kind $layer $bx1 $by1 $bx2 $by2] $sources
        set kind ""
      } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cell|net|pin)} $line]} {
        error "Route check: unparsed line in $report: $line"
      }
    }
    close $in
  }
  puts "Route check: [dict size $markers] markers with a gcell grid of $step_um um"
  lappend seen $markers
}

# Markers at both grids, and their signal nets
set nets [dict create]
set kept 0
dict for {marker sources} [lindex $seen 0] {
  if {![dict exists [lindex $seen 1] $marker]} {
    continue
  }
  incr kept
  puts "Route check: [lindex $marker 0] on [lindex $marker 1] at ([join [lrange $marker 2 3] {, }]) - ([join [lrange $marker 4 5] {, }]) um: $sources"
  set signal 0
  foreach source $sources {
    if {![string match "net:*" $source]} {
      continue
    }
    set net [marker_net $block [string range $source 4 end]]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
      set signal 1
    }
  }
  if {!$signal} {
    error "Route check: a marker at both grids touches no signal net: $marker $sources"
  }
}

set out [open $::env(ROUTE_CHECK_NETS) w]
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
puts "Route check: $kept markers at both grids, [dict size $nets] nets to route again"
puts "Route check: done"
