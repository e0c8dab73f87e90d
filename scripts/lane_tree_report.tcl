# pipe_clk tree of each lane: the leaves that clock its launch flops, their drivers and the stages
# from the port at one corner

set ::check lane_tree_report
set ::env(CORNER) slow
if {[info exists ::env(CLOCK_TREE_CORNER)] && $::env(CLOCK_TREE_CORNER) ne ""} {
  set ::env(CORNER) $::env(CLOCK_TREE_CORNER)
}
source [file dirname [info script]]/timing_session.tcl
source [file dirname [info script]]/../flow/clock_nets.tcl
source [file dirname [info script]]/lane_flops.tcl
unset_timing_derate
sta::find_timing_cmd 1
set dbu [$block getDbUnitsPerMicron]
set fall_time [lindex [[get_clocks pipe_clk] waveform] 1]

proc centre {inst} {
  set box [$inst getBBox]
  return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Latency of a pin's falling edge in ps, since the launch flops take the falling edge
proc latency {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    fail "no pin $pin_name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] fall max]
  if {$path eq "NULL"} {
    fail "no pipe_clk arrival at $pin_name"
  }
  return [expr {([$path arrival] - $::fall_time) * 1e12}]
}

# Loads on a clock net: registers and gates, and the count of them that are launch flops
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkload* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

set latest -1e9
foreach lane {0 1 2 3} {
  if {[catch {lane_launch_flops $block $lane} flops]} {
    fail $flops
  }

  # Leaves of the launch flops, with the latest flop on each
  set leaves [dict create]
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    set pin "[$flop getName]/CLK"
    set value [latency $pin]
    dict lappend leaves [$leaf getName] [list $value [$flop getName]]
  }
  puts [format "lane %d: %d launch flops on %d leaves" $lane [llength $flops] [dict size $leaves]]
  dict for {leaf_name entries} $leaves {
    set leaf [$block findNet $leaf_name]
    set entries [lsort -real -index 0 -decreasing $entries]
    lassign [lindex $entries 0] flop_latency flop_name
    set path [clock_path_to_root $leaf]
    set line [format "  leaf %-34s %2d loads, %2d launch flops, latest %6.1f ps at %s" $leaf_name \
      [net_loads $leaf] [llength $entries] $flop_latency $flop_name]
    puts $line
    # Stages from the port, each as its driver, location, fanout and the latency at its input
    foreach {net gated} $path {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      puts [format "    %-36s %-22s at (%s) %2d loads, input %6.1f ps" [$driver getName] \
        [[$driver getMaster] getName] [centre $driver] [net_loads $net] \
        [latency "[$driver getName]/$input"]]
    }
    if {$flop_latency > $latest} {
      set latest $flop_latency
    }
  }
}
puts [format "latest launch flop %.1f ps" $latest]

# The latest of the other pipe_clk registers, which bounds what the lanes alone can set
set launch_names [dict create]
foreach lane {0 1 2 3} {
  foreach flop [lane_launch_flops $block $lane] {
    dict set launch_names [$flop getName] 1
  }
}
set other_latest -1e9
set other_pin ""
set pending [list [[$block findBTerm pipe_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![dict exists $launch_names [$inst getName]]} {
      set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
      set pin [get_pins "[$inst getName]/CLK"]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
      if {$path eq "NULL"} {
        fail "no pipe_clk arrival at [$inst getName]/CLK"
      }
      set offset [expr {$edge eq "fall" ? $fall_time : 0.0}]
      set value [expr {([$path arrival] - $offset) * 1e12}]
      if {$value > $other_latest} {
        set other_latest $value
        set other_pin "[$inst getName]/CLK"
      }
    }
  }
}
puts [format "latest other register %.1f ps at %s" $other_latest $other_pin]
puts "$::check: done"
