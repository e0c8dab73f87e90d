# Spacing of the nets that flow/eco_route.tcl routed, checked in the whole database
#
# In the scratch every other net is a special wire, and the router's checks leave out corner spacing
# against special wires. Here every net is an ordinary one again. Markers that involve a routed net
# are appended to ECO_ROUTE_BLOCKAGES, which the next route turns into obstructions.

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_ROUTE_OUTPUT ECO_ROUTE_NETS ECO_ROUTE_BLOCKAGES} {
  if {![env_var_exists_and_non_empty $name]} {
    error "ECO route check: $name is not set"
  }
}

read_db $::env(ECO_ROUTE_OUTPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed [dict create]
set in [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $in]] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route check: no net $name"
  }
  dict set routed [string map {\\ {}} $name] $net
}
close $in

# Boxes
# Each routed net's pins with 2 um around them, merged where they overlap, so that no routed wire
# comes near a box's edge, where the check sees only part of the shapes.
set margin [expr {2 * $dbu}]
set boxes {}
dict for {name net} $routed {
  set box {}
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    set box [expr {$box eq "" ? [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] : \
      [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
        [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]}]
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    set box [expr {$box eq "" ? [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] : \
      [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
        [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]}]
  }
  lassign $box x1 y1 x2 y2
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set die [$block getDieArea]
while 1 {
  set merged {}
  foreach box $boxes {
    set apart {}
    foreach other $merged {
      lassign $box ax1 ay1 ax2 ay2
      lassign $other bx1 by1 bx2 by2
      if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set box [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
      } else {
        lappend apart $other
      }
    }
    set merged [lappend apart $box]
  }
  if {[llength $merged] == [llength $boxes]} {
    break
  }
  set boxes $merged
}
set boxes [lmap box $boxes {
  lassign $box x1 y1 x2 y2
  list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]
}]

# Check and markers
set found {}
set total 0
set index 0
foreach box $boxes {
  set report $::env(REPORTS_DIR)/eco_route_check_$index.rpt
  drt::check_drc -box $box -output_file $report
  set in [open $report]
  set kind ""
  set sources {}
  foreach line [split [read $in] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [string map {\\ {}} [string trim $text]]
    } elseif {[regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      incr total
      set mine {}
      foreach source $sources {
        if {[string match "net:*" $source] && [dict exists $routed [string range $source 4 end]]} {
          lappend mine [string range $source 4 end]
        }
      }
      if {[llength $mine]} {
        puts "ECO route check: $kind on $layer at ($x1, $y1) - ($x2, $y2) um: $sources"
        lappend found [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      }
      set kind ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cell|net|pin)} $line]} {
      error "ECO route check: unparsed line in $report: $line"
    }
  }
  close $in
  incr index
}
puts "ECO route check: [llength $boxes] boxes, $total markers, [llength $found] on routed nets"

if {[llength $found]} {
  set out [open $::env(ECO_ROUTE_BLOCKAGES) a]
  foreach marker $found {
    puts $out [join $marker " "]
  }
  close $out
  puts "ECO route check: [llength $found] markers on routed nets, added to [file tail $::env(ECO_ROUTE_BLOCKAGES)]"
} else {
  puts "ECO route check: clean"
}
