# Spacing markers that the detailed router's last pass left unreported, and the nets that they touch
#
# In run grade-3 the router ended with 0 violations, and its own check on the routed database found
# one corner spacing marker on M3 between two signal nets. The check runs here over the whole die
# twice, in four strips with one gcell grid and in five with another, since a marker on a gcell or
# strip edge can be an artefact of the cut. A marker seen both times is kept, and its signal nets are written to ROUTE_CHECK_NETS
# for flow/eco_route.tcl to route again.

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

# After a windowed route whose check (flow/eco_route_check.tcl, its log in ROUTE_CHECK_MARKERS)
# left markers, the other signal nets of those markers join the nets to route, so that the router
# may move them too instead of squeezing the first nets past them. Clock nets and nets with a
# non-default rule stay where they are, since the windowed router keeps no clock layers or rules.
if {[env_var_exists_and_non_empty ROUTE_CHECK_MARKERS]} {
  set nets [dict create]
  set in [open $::env(ROUTE_CHECK_NETS)]
  foreach name [split [read $in]] {
    if {$name ne ""} {
      dict set nets $name 1
    }
  }
  close $in
  set before [dict size $nets]
  set in [open $::env(ROUTE_CHECK_MARKERS)]
  foreach line [split [read $in] \n] {
    if {![regexp {^ECO route check: .* um: (.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[string match "net:*" $source]} {
        set net [marker_net $block [string range $source 4 end]]
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  close $in
  set out [open $::env(ROUTE_CHECK_NETS) w]
  foreach name [dict keys $nets] {
    puts $out $name
  }
  close $out
  puts "Route check: [expr {[dict size $nets] - $before}] nets of the markers join the [expr {$before}] to route"
  puts "Route check: done"
  exit
}
set die [$block getDieArea]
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
    set x1 [expr {[$die xMin] + $strip * [$die dx] / $strips}]
    set x2 [expr {[$die xMin] + ($strip + 1) * [$die dx] / $strips}]
    set report $::env(REPORTS_DIR)/route_check_${step_um}_$strip.rpt
    drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $report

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
