# core_clk tree, built by hand before the tree builder runs
#
# Every core_clk register sits the same number of stages from the port. Free registers hang on leaf
# buffers, a small clock gate drives its registers itself, and a large one drives leaf buffers
# through middle buffers and is hung two levels higher. Each level groups its loads by location and
# puts one driver at their centre. The tree builder, left to itself, padded every branch to the
# slowest gated one through a binary tree 13 levels deep (runs ct-1 and ct-2).

global block dbu db blocked core_box driver_count tree_cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set leaf_size 32
set small_gate_size 16
set leaf_diameter 30.0
set tap_size 12
set tap_diameter 50.0
set middle_size 12
set middle_diameter 60.0
set upper_size 8
set trunk_step 120.0
set leaf_cell BUFx16f_ASAP7_75t_SL
set tree_cell BUFx24_ASAP7_75t_SL
set small_gate_cell ICGx4_ASAP7_75t_SL
set large_gate_cell ICGx5_ASAP7_75t_SL
# A large gate whose one middle buffer stands beside it switches 20 to 30 ps sooner than one that
# drives four to six over 100 um, and its registers set route-4's earliest core_clk arrivals
# (run skew-1). Such a gate takes the RVT cell of the same size.
set lone_gate_cell ICGx5_ASAP7_75t_R

# Centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Macros with their halos and the keep-out, which take no buffer
set ::blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[$box xMin] / double($dbu) - 3}] [expr {[$box yMin] / double($dbu) - 3}] \
      [expr {[$box xMax] / double($dbu) + 3}] [expr {[$box yMax] / double($dbu) + 3}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blocked [list [expr {[$box xMin] / double($dbu) - 1}] [expr {[$box yMin] / double($dbu) - 1}] \
    [expr {[$box xMax] / double($dbu) + 1}] [expr {[$box yMax] / double($dbu) + 1}]]
}
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($dbu) + 1}] [expr {[$core yMin] / double($dbu) + 1}] \
  [expr {[$core xMax] / double($dbu) - 3}] [expr {[$core yMax] / double($dbu) - 1}]]

# The nearest point outside every macro and the keep-out
proc free_point {x y} {
  lassign $::core_box left bottom right top
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves {}
      if {$x0 > $left} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < $right} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > $bottom} { lappend moves [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < $top} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Groups of at most size loads and at most diameter um across, split at the median of the longer
# side. A load is {x y object}.
proc split_loads {loads size diameter} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $diameter} {
    return [list $loads]
  }
  if {[llength $loads] == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [split_loads [lrange $sorted $half end] $size $diameter]]
}

# One driver per group, placed at the group's centre and joined to its loads. Returns the drivers'
# inputs as loads of the next level.
set ::driver_count 0
proc drive_groups {groups cell prefix} {
  set master [$::db findMaster $cell]
  set width [expr {[$master getWidth] / double($::dbu)}]
  set next {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    lassign [free_point $x $y] x y
    set name ${prefix}_$::driver_count
    incr ::driver_count
    set driver [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$driver findITerm Y] connect $net
    $driver setLocation [expr {round(($x - $width / 2) * $::dbu)}] [expr {round($y * $::dbu)}]
    $driver setPlacementStatus PLACED
    lappend next [list $x $y [$driver findITerm A]]
  }
  return $next
}

# Registers and clock gates on the port's net
set port_net [[$block findBTerm core_clk] getNet]
set free_registers {}
set small_gates {}
set large_gates {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      concat [centre [$load getInst]] $load
    }]
    if {[llength $loads] <= $small_gate_size} {
      lappend small_gates [list $inst $loads]
    } else {
      lappend large_gates [list $inst $loads]
    }
  } else {
    lappend free_registers [concat [centre $inst] $iterm]
  }
}
puts "core_clk: [llength $free_registers] free registers, [llength $small_gates] small and [llength $large_gates] large clock gates"

# Loads waiting for a driver, by height: the number of stages from the load's input to the registers
set pool [dict create]
dict set pool 1 [drive_groups [split_loads $free_registers $leaf_size $leaf_diameter] $leaf_cell core_clk_leaf]

# A gate is placed at the centre of what it drives
proc place_at_centre {inst loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  lassign [free_point $x $y] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  return [list $x $y]
}

# Small gates drive their registers directly
foreach entry $small_gates {
  lassign $entry gate loads
  $gate swapMaster [$db findMaster $small_gate_cell]
  dict lappend pool 1 [concat [place_at_centre $gate $loads] [$gate findITerm CLK]]
}

# Large gates drive leaf buffers through a middle level
foreach entry $large_gates {
  lassign $entry gate loads
  $gate swapMaster [$db findMaster $large_gate_cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  set leaves [drive_groups [split_loads $loads $leaf_size $leaf_diameter] $leaf_cell core_clk_gated]
  set middles [drive_groups [split_loads $leaves $middle_size $middle_diameter] $tree_cell core_clk_middle]
  foreach middle $middles {
    [lindex $middle 2] connect $gated_net
  }
  if {[llength $middles] == 1} {
    $gate swapMaster [$db findMaster $lone_gate_cell]
  }
  dict lappend pool 3 [concat [place_at_centre $gate $middles] [$gate findITerm CLK]]
}

# Taps above the leaves and small gates, then upper levels until one driver is left
set height 1
while {$height < [tcl::mathfunc::max {*}[dict keys $pool]] || [llength [dict get $pool $height]] > 1} {
  set loads [dict get $pool $height]
  if {$height == 1} {
    set groups [split_loads $loads $tap_size $tap_diameter]
    set prefix core_clk_tap
  } else {
    set groups [split_loads $loads $upper_size 1e9]
    set prefix core_clk_l$height
  }
  dict lappend pool [expr {$height + 1}] {*}[drive_groups $groups $tree_cell $prefix]
  incr height
}
set level $height
set upper_loads [dict get $pool $height]

# Trunk from the port to the top of the tree, a repeater every trunk_step um, first down and then
# across
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
lassign [free_point $port_x [expr {$port_y - 2}]] start_x start_y
lassign [lindex $upper_loads 0] top_x top_y
set length [expr {abs($start_y - $top_y) + abs($start_x - $top_x)}]
set repeaters [expr {int(ceil($length / $trunk_step)) - 1}]
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set along [expr {$index * $length / ($repeaters + 1)}]
  if {$along <= abs($start_y - $top_y)} {
    set x $start_x
    set y [expr {$start_y + ($top_y < $start_y ? -1 : 1) * $along}]
  } else {
    set x [expr {$start_x + ($top_x < $start_x ? -1 : 1) * ($along - abs($start_y - $top_y))}]
    set y $top_y
  }
  set upper_loads [drive_groups [list [list [list $x $y [lindex $upper_loads 0 2]]]] $tree_cell core_clk_trunk]
}

# Root buffer beside the port, which stands over a payload SRAM
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    error "core_clk still drives [[$iterm getInst] getName] after the tree was built"
  }
}
set root [drive_groups [list [list [list $start_x $start_y [lindex $upper_loads 0 2]]]] $tree_cell core_clk_root]
[lindex $root 0 2] connect $port_net
puts "core_clk: $::driver_count drivers, [expr {$level + $repeaters + 1}] stages from the port to the registers"

# The tree builder takes the other clocks and the nets behind their gates
set other_nets {}
foreach clock {pipe_clk hclk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend other_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $other_nets]
puts "Tree builder on: $other_nets"
