# Lane leaves of the pipe_clk tree, built after the tree builder
#
# The tree builder clusters the lane launch flops with whatever lies near them, and on the grade's
# placement it gave one lane a leaf of 22 flops strung along its pins, fed from far off (run
# grade-1). Here each lane's launch flops are split by position into leaves of release 1.0's size,
# each driver at the middle of its flops beside the pins. A driver of leaves keeps at most as many
# as release 1.0's largest and stands at the middle of what it drives. The lane's clock gate joins
# one of its leaves before global routing (flow/lane_clock.tcl). The core tree step's procedures
# (split_loads, free_point) are defined in this session already.

source $::env(FLOW_SCRIPTS)/clock_nets.tcl
source $::env(PROJECT_HOME)/scripts/lane_flops.tcl
set block [ord::get_db_block]
set lane_leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Release 1.0's lane leaves hold 10 to 29 loads, two or three to a lane, and none of its drivers of
# leaves drives more than 14 (route-9).
set lane_leaf_size 19
set leaf_driver_size 14

proc instance_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_centred {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lassign [free_point $x $y] x y
  $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A clock net's loads that are not the tree builder's dummy loads
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach lane {0 1 2 3} {
  set flops [lane_launch_flops $block $lane]

  # The driver of leaves that most of the lane's flops hang from
  set parents [dict create]
  set old_leaves [dict create]
  set loads {}
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_driver [net_driver $leaf]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      error "lane $lane: [$inst getName] is not clocked through a leaf buffer"
    }
    dict incr parents [[[$leaf_driver findITerm A] getNet] getName]
    dict set old_leaves [$leaf getName] $leaf
    lappend loads [concat [instance_centre $inst] $clock_pin]
  }
  set parent [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]]
  set feed [[[net_driver $parent] findITerm A] getNet]

  # New leaves, split by position
  set index 0
  set leaf_points {}
  foreach group [split_loads $loads $lane_leaf_size 1e9] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set leaf [odb::dbInst_create $block $lane_leaf_master lane${lane}_clock_leaf_$index]
    set net [odb::dbNet_create $block lane${lane}_clock_leaf_net_$index]
    $net setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$leaf findITerm Y] connect $net
    [$leaf findITerm A] connect $parent
    place_centred $leaf $x $y
    lappend leaf_points [list $x $y]
    puts [format "lane %d: leaf %s at (%.1f, %.1f) with %d loads" $lane [$leaf getName] $x $y [llength $group]]
    incr index
  }
  # Leaves left with no register are taken out with their dummy loads
  dict for {name leaf} $old_leaves {
    if {[llength [real_loads $leaf]]} {
      continue
    }
    set driver [net_driver $leaf]
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    puts "lane $lane: leaf [$driver getName] left empty and removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}

# Drivers of pipe_clk leaves
set leaf_drivers [dict create]
set pending [list [[$block findBTerm pipe_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set buffers {}
  foreach iterm [real_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set driver [net_driver $net]
  set below_are_leaves [expr {[llength $buffers] > 0}]
  set registers_below 0
  set all_loads [lmap iterm [real_loads $net] {$iterm getInst}]
  foreach buffer $buffers {
    set below [[$buffer findITerm Y] getNet]
    lappend pending $below
    foreach iterm [real_loads $below] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set below_are_leaves 0
      } elseif {![string match ICG* $master]} {
        incr registers_below
      }
    }
  }

  # The tree builder's branch to the lane clock gates is left as it is, since the gates leave it
  # before global routing.
  if {$driver ne "NULL" && $below_are_leaves && $registers_below > 0} {
    dict set leaf_drivers [$driver getName] [list $driver $all_loads]
  }
}

# A driver of more leaves than release 1.0's largest is split by position, each part with a
# driver of its own from the same net; then every driver goes to the middle of what it drives.
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set split_index 0
dict for {name entry} $leaf_drivers {
  lassign $entry driver loads
  set groups [list $loads]
  if {[llength $loads] > $leaf_driver_size} {
    set points [lmap load $loads {concat [instance_centre $load] $load}]
    set groups [lmap group [split_loads $points $leaf_driver_size 1e9] {lmap point $group {lindex $point 2}}]
  }
  set feed [[$driver findITerm A] getNet]
  foreach group $groups {
    if {$group ne [lindex $groups 0]} {
      set driver [odb::dbInst_create $block $driver_master pipe_clk_split_$split_index]
      set net [odb::dbNet_create $block pipe_clk_split_net_$split_index]
      $net setSigType CLOCK
      incr split_index
      [$driver findITerm A] connect $feed
      [$driver findITerm Y] connect $net
      foreach load $group {
        set input [$load findITerm A]
        if {$input eq "NULL"} {
          set input [$load findITerm CLK]
        }
        $input disconnect
        $input connect $net
      }
    }
    set xs [lmap load $group {lindex [instance_centre $load] 0}]
    set ys [lmap load $group {lindex [instance_centre $load] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [instance_centre $driver] old_x old_y
    place_centred $driver $x $y
    puts [format "pipe_clk: %s moves from (%.1f, %.1f) to the middle of its %d loads (%.1f, %.1f)" \
      [$driver getName] $old_x $old_y [llength $group] $x $y]
  }
}
