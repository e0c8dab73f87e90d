# Scan insertion on the database. It is sourced twice as a hook: after the floorplan it swaps the
# flops for scan flops, after global placement it stitches the chains by location. OpenROAD's
# scan_replace crashes on this kit, so neither step uses it. After the clock tree, cts_finish.tcl
# sources it with ::scan_procs_only set and stitches the chains again, leaf by leaf.

set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}
set chain_domains {core_clk 13 pipe_clk 2 hclk 1}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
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

# A flop whose D comes from a flop of another domain, through buffers or inverters at most, or
# that sits in a txs_sync as its register meta, is the first stage of a synchronizer.
proc first_stage {inst root} {
  if {[string match {*meta*} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[$source findITerm CLK] ne "NULL" && [string match {*Q*} [[$driver getMTerm] getName]]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $root}]
    } else {
      return 0
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of 20 rows, taken in turn from west to east and from east to west, with the bands
# in increasing or decreasing order of y
proc serpentine {cells direction} {
  set band_height [expr {20 * 270}]
  set bands {}
  foreach cell $cells {
    dict lappend bands [expr {[lindex $cell 2] / $band_height}] $cell
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer -$direction [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap cell $row {lindex $cell 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A hop of more than 25 um gets a buffer beside the flop that drives it, so that the long scan wire
# never loads a functional net. Returns the net for the next scan input.
proc scan_hop {block net source target} {
  lassign [center $source] x y
  lassign $target target_x target_y
  if {abs($target_x - $x) + abs($target_y - $y) <= 25 * [$block getDbUnitsPerMicron]} {
    return $net
  }
  # Buffer and net get different names, since Verilog forbids an instance named like a net
  set name "scan_hop_[incr ::scan_hops]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set hop [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop
  return $hop
}

# The net that a chain starts from: the port's own, or past the buffer that placement put on it
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# scan_out is tied low in the RTL, perhaps behind a port buffer. The tie gives way to the chain's end.
proc connect_scan_out {block name net} {
  set sink [$block findBTerm $name]
  set tied [$sink getNet]
  while {$tied ne "NULL" && [driver_of $tied] ne ""} {
    set inst [[driver_of $tied] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set sink [$inst findITerm A]
      set tied [$sink getNet]
    } elseif {[string match TIELO* $master]} {
      $sink disconnect
      $sink connect $net
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
      }
      return
    } else {
      error "Scan: $name is driven by [$inst getName], not by a tie cell"
    }
  }
  $sink disconnect
  $sink connect $net
}

proc swap_scan_flops {block twins} {
  set db [ord::get_db]
  set bterm [$block findBTerm scan_en]
  set scan_enable [$bterm getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $bterm connect $scan_enable
  }

  # Only plain flops have twins, of the same threshold voltage. The asynchronous-reset flops of the
  # reset synchronizers stay as they are.
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF[HL]QNx} $master]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [string map $twins $master]] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"
}

# After the clock tree: the flops of a stripe grouped by the net on their clock pins, the groups in
# turn as a U by their centres, and each group's flops in turn. A link inside a group has almost no
# skew; the tree's skew between groups (up to 75 ps at FF in run ct-2) then falls on one link a group
# rather than on most links, which otherwise each need a delay cell or two for hold.
proc leaf_groups {cells} {
  set groups [dict create]
  foreach cell $cells {
    dict lappend groups [[[lindex $cell 0] findITerm CLK] getNet] $cell
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach cell $members {
      incr x [lindex $cell 1]
      incr y [lindex $cell 2]
    }
    set n [llength $members]
    lappend centres [list $net [expr {$x / $n}] [expr {$y / $n}]]
  }
  return [list $groups [lsort -integer -index 1 $centres]]
}

proc stripe_order {cells grouping} {
  if {$grouping eq "location"} {
    set half [expr {[llength $cells] / 2}]
    set west [serpentine [lrange $cells 0 [expr {$half - 1}]] increasing]
    set east [serpentine [lrange $cells $half end] decreasing]
    return [concat $west $east]
  }
  lassign [leaf_groups $cells] groups centres
  set half [expr {[llength $centres] / 2}]
  set result {}
  foreach {part direction} [list [lrange $centres 0 [expr {$half - 1}]] increasing [lrange $centres $half end] decreasing] {
    foreach net [serpentine $part $direction] {
      lappend result {*}[serpentine [dict get $groups $net] $direction]
    }
  }
  return $result
}

# Takes the chains apart: every scan input let go, the hop buffers removed, the scan outputs freed,
# and any buffer left driving nothing removed, except those on a port.
proc unstitch_scan_chains {block} {
  set flops [scan_flops $block]
  for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set sink $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_hop* [$inst getName]]} {
        break
      }
      set sink [$inst findITerm A]
      set net [$sink getNet]
    }
    $sink disconnect
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match scan_hop_*_buffer [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  set dangling 1
  while {$dangling} {
    set dangling 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      # A buffer behind a removed hop buffer has lost its input too
      if {$input ne "NULL" && ([llength [$input getBTerms]] || [$input getSigType] eq "CLOCK")} {
        continue
      }
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set dangling 1
    }
  }
  puts "Scan: chains taken apart, $removed buffers removed"
}

proc stitch_scan_chains {block chain_domains report {grouping location}} {
  set members {}
  foreach inst [scan_flops $block] {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_domains $root]} {
      error "Scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend members $root $inst
  }

  set chain 0
  set out [open $report w]
  dict for {root count} $chain_domains {
    # Stripes west to east, each run as a U: north along its west half, south along its east half
    set ordered [lsort -integer -index 1 [lmap inst [dict get $members $root] {list $inst {*}[center $inst]}]]
    set total [llength $ordered]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
      set cells [lrange $ordered [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]

      # Falling-edge flops lead, so that none is loaded before its value has moved on
      set falling {}
      set rising {}
      foreach inst [stripe_order $cells $grouping] {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
          lappend falling $inst
        } else {
          lappend rising $inst
        }
      }
      set order [concat $falling $rising]

      # A chain never ends on a synchronizer's first stage, which scan_out would then load.
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [first_stage [lindex $order $last] $root]} {
        incr last -1
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [scan_in_net $block "scan_in\[$chain\]"]
      set source ""
      foreach inst $order {
        if {$source ne ""} {
          set previous [scan_hop $block $previous $source [center $inst]]
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set source $inst
      }
      set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
      set previous [scan_hop $block $previous $source [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
      connect_scan_out $block "scan_out\[$chain\]" $previous

      puts $out "chain $chain clock $root length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
      puts "Scan: chain $chain on $root has [llength $order] flops"
      incr chain
    }
  }
  close $out
  puts "Scan: $::scan_hops buffers on long hops"
  global_connect
}

if {[info exists ::scan_procs_only]} {
  return
}
set block [ord::get_db_block]
set ::scan_hops 0
if {[llength [scan_flops $block]] == 0} {
  swap_scan_flops $block $scan_twins
} else {
  stitch_scan_chains $block $chain_domains $::env(REPORTS_DIR)/scan_chains.rpt
}
