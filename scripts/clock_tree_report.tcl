# Insertion delay and skew of core_clk and pipe_clk over every clock pin, macros included

set ::check clock_tree_report

# The slow corner unless CLOCK_TREE_CORNER names another
set ::env(CORNER) slow
if {[info exists ::env(CLOCK_TREE_CORNER)] && $::env(CLOCK_TREE_CORNER) ne ""} {
  set ::env(CORNER) $::env(CLOCK_TREE_CORNER)
}
source [file dirname [info script]]/timing_session.tcl

# The limits are for the tree itself, so OCV derates are left out.
unset_timing_derate
sta::find_timing_cmd 1

set failures 0
set reached {}
foreach clock {core_clk pipe_clk} {
  set sta_clock [get_clocks $clock]
  set fall_time [lindex [$sta_clock waveform] 1]

  # Sinks behind buffers, inverters and clock gates
  set sinks {}
  set others {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    # Dummy loads that balance the tree drive nothing
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set pin [get_pins "[$inst getName]/$pin_name"]
        if {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin [regexp {^(DFFL|SDFL|DLL)} $master] [[$inst getMaster] isBlock]]
        } else {
          lappend others "[$inst getName]/$pin_name"
        }
      }
    }
  }
  if {![llength $sinks]} {
    fail "$clock reaches no clock pin"
  }

  # Latency of each sink's active edge, from the edge of the clock at the port that launched it
  set latest -1e9
  set earliest 1e9
  set macros 0
  foreach sink $sinks {
    lassign $sink pin falling macro
    set edge [expr {$falling ? "fall" : "rise"}]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
    if {$late eq "NULL" || $early eq "NULL"} {
      fail "no $clock arrival at [get_full_name $pin]"
    }
    if {![regexp "$clock (\\^|v) \\(clock prop\\)" [$late tag] -> source_edge]} {
      fail "no $clock edge in the arrival at [get_full_name $pin]: [$late tag]"
    }
    set offset [expr {$source_edge eq "v" ? $fall_time : 0.0}]
    set late_latency [expr {[$late arrival] - $offset}]
    set early_latency [expr {[$early arrival] - $offset}]
    if {$late_latency > $latest} {
      set latest $late_latency
      set latest_pin [get_full_name $pin]
    }
    if {$early_latency < $earliest} {
      set earliest $early_latency
      set earliest_pin [get_full_name $pin]
    }
    incr macros $macro
    lappend reached [get_full_name $pin]
  }

  set insertion [expr {$latest * 1e12}]
  set skew [expr {($latest - $earliest) * 1e12}]
  puts [format "%-8s %6d sinks (%d macro clock pins)" $clock [llength $sinks] $macros]
  puts [format "         insertion delay %6.1f ps at %s" $insertion $latest_pin]
  puts [format "         earliest        %6.1f ps at %s" [expr {$earliest * 1e12}] $earliest_pin]
  puts [format "         skew            %6.1f ps" $skew]
  if {[llength $others]} {
    puts "         not counted: [llength $others] loads that are neither sinks nor buffers: [lrange $others 0 4]"
  }
  if {$insertion > 350.0} {
    puts [format "FAIL  %s insertion delay %.1f ps is over 350 ps" $clock $insertion]
    incr failures
  }
  if {$skew > 80.0} {
    puts [format "FAIL  %s skew %.1f ps is over 80 ps" $clock $skew]
    incr failures
  }

  # A layout that takes another's place in a chip keeps that one's insertion delay, within a
  # tolerance, so that the chip's tree stays balanced. CLOCK_TREE_REFERENCE gives it in ps by clock.
  if {[info exists ::env(CLOCK_TREE_REFERENCE)] && $::env(CLOCK_TREE_REFERENCE) ne ""} {
    if {![dict exists $::env(CLOCK_TREE_REFERENCE) $clock] || ![info exists ::env(CLOCK_TREE_TOLERANCE)]} {
      fail "CLOCK_TREE_REFERENCE names no insertion delay for $clock, or CLOCK_TREE_TOLERANCE is unset"
    }
    set reference [dict get $::env(CLOCK_TREE_REFERENCE) $clock]
    set difference [expr {$insertion - $reference}]
    puts [format "         against reference %6.1f ps: %+.1f ps (tolerance %s ps)" $reference $difference \
      $::env(CLOCK_TREE_TOLERANCE)]
    if {abs($difference) > $::env(CLOCK_TREE_TOLERANCE)} {
      puts [format "FAIL  %s insertion delay %.1f ps is %+.1f ps from the reference %.1f ps" $clock $insertion \
        $difference $reference]
      incr failures
    }
  }
}

# Every macro clock pin hangs on one of the two trees
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock] && [get_full_name $pin] ni $reached} {
      puts "FAIL  [get_full_name $pin] is on neither tree"
      incr failures
    }
  }
}

if {$failures} {
  fail "$failures limits missed"
}
puts "$::check: PASS"
