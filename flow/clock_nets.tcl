# Clock tree queries shared by the hooks after the tree is built

# The instance that drives a net, or NULL where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nets from a leaf up to the clock port, each with a flag that is 1 where a clock gate stands
# between that net and the port
proc clock_path_to_root {net} {
  set path {}
  set gates_above {}
  while {1} {
    lappend path $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates_above [llength $path]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master), neither a buffer nor a clock gate"
    }
  }

  # A net is gated when any clock gate drives it or a net below it on the way up
  set result {}
  set index 0
  foreach step $path {
    incr index
    set gated 0
    foreach gate $gates_above {
      if {$gate >= $index} {
        set gated 1
      }
    }
    lappend result $step $gated
  }
  return $result
}

# The leaf net that clocks most of the registers that an instance's outputs reach, through at most
# three levels of logic
proc capture_leaf {inst} {
  set leaves [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        set clock_pin [$load findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[$clock_pin getNet] ne "NULL"} {
            dict incr leaves [[$clock_pin getNet] getName]
          }
        } elseif {![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {![dict size $leaves]} {
    return NULL
  }
  return [[ord::get_db_block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
}
