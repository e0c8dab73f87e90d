# core_clk's upper drivers, split where their loads lie far apart
#
# Release 1.0's tree step groups the loads of its levels above the taps by count alone, however far
# apart they lie. On release 1.3's placement one such driver took eight loads from port 3's hold
# queue gates up to the DMA arbiter gates under the SRAMs, 134 um apart counted across and up, and
# the SRAMs' clock buffers then joined it. Its stage took 53 to 70 ps where the others took 30 to
# 53, and every sink behind it was 15 to 22 ps later than the rest of the tree (run repair-2). Here
# a driver of the two levels above the taps and gates whose loads span more than
# GRADE_CORE_SPLIT_UM (width plus height) is split by position, each part with a driver of its own
# from the same net at the middle of its loads. The levels above them span the die by design.

set block [ord::get_db_block]
set core_split_limit $::env(GRADE_CORE_SPLIT_UM)
set core_split_index 0

foreach driver [$block getInsts] {
  if {![regexp {^core_clk_l[23]_[0-9]+$} [$driver getName]]} {
    continue
  }
  set loads [real_loads [[$driver findITerm Y] getNet]]
  set points [lmap load $loads {concat [instance_centre [$load getInst]] $load}]
  set groups [split_loads $points 1000 $core_split_limit]
  if {[llength $groups] == 1} {
    continue
  }
  set feed [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  foreach group $groups {
    if {$group ne [lindex $groups 0]} {
      set driver [odb::dbInst_create $block $master core_clk_split_$core_split_index]
      set net [odb::dbNet_create $block core_clk_split_net_$core_split_index]
      $net setSigType CLOCK
      incr core_split_index
      [$driver findITerm A] connect $feed
      [$driver findITerm Y] connect $net
      foreach point $group {
        set input [lindex $point 2]
        $input disconnect
        $input connect $net
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    place_centred $driver $x $y
    puts [format "core_clk: %s drives %d loads from (%.1f, %.1f)" [$driver getName] [llength $group] $x $y]
  }
}
puts "core_clk: $core_split_index drivers added where loads spread over $core_split_limit um"

# core_clk's upper drivers, moved halfway towards their feed
#
# Release 1.0's tree step puts each driver at the centre of its loads. Above the level-2 drivers a
# group spans a quarter of the die, so a load near the die's centre was fed from a driver out in
# its quadrant and back again. On release 1.3's placement the entry gates of port 2's header queue
# in txs_req_in sat 8 um from the level-5 driver but were clocked through a level-4 driver 106 um
# away and a level-3 driver 108 um back. They were the latest sinks, 399 ps at global routing against
# a median of 332 ps (run repair-5). A driver
# halfway between its feed and its loads shortens the longest path through it to about the direct
# distance from the feed. The levels at and below the level-2 drivers stay at their loads' centres.
set core_pull 0.5
set core_pulled 0
foreach driver [$block getInsts] {
  if {![regexp {^core_clk_(l[0-9]+|split)_[0-9]+$} [$driver getName]]} {
    continue
  }
  set feed_driver [net_driver [[$driver findITerm A] getNet]]
  if {$feed_driver eq "NULL" || ![regexp {^core_clk_(trunk|l[4-9])_[0-9]+$} [$feed_driver getName]]} {
    continue
  }
  lassign [instance_centre $driver] x y
  lassign [instance_centre $feed_driver] feed_x feed_y
  place_centred $driver [expr {$x + $core_pull * ($feed_x - $x)}] [expr {$y + $core_pull * ($feed_y - $y)}]
  incr core_pulled
}
puts "core_clk: $core_pulled drivers above the level-2 drivers moved halfway towards their feed"

# Trunk repeaters spaced again for the top driver's new place
#
# Release 1.0's step strings a repeater every 120 um from the root buffer to the top driver, on the
# way to the top driver's first place. Moved, the top driver may need fewer: on release 1.3's
# placement it stood 97 um from the root buffer, yet kept a repeater whose stage took 35 ps (run
# repair-5).
set trunk_step 120.0
set root [[lindex [real_loads [[$block findBTerm core_clk] getNet]] 0] getInst]
set trunk_net [[$root findITerm Y] getNet]
set old_repeaters 0
while {1} {
  set loads [real_loads $trunk_net]
  set next [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^core_clk_trunk_[0-9]+$} [$next getName]]} {
    break
  }
  set next_net [[$next findITerm Y] getNet]
  foreach iterm [real_loads $next_net] {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [$next findITerm A] disconnect
  odb::dbInst_destroy $next
  odb::dbNet_destroy $next_net
  incr old_repeaters
}
set top_input [lindex [real_loads $trunk_net] 0]
lassign [instance_centre $root] start_x start_y
lassign [instance_centre [$top_input getInst]] top_x top_y
set length [expr {abs($start_y - $top_y) + abs($start_x - $top_x)}]
set repeaters [expr {max(0, int(ceil($length / $trunk_step)) - 1)}]
set feed $trunk_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$index * $length / ($repeaters + 1)}]
  if {$along <= abs($start_y - $top_y)} {
    set x $start_x
    set y [expr {$start_y + ($top_y < $start_y ? -1 : 1) * $along}]
  } else {
    set x [expr {$start_x + ($top_x < $start_x ? -1 : 1) * ($along - abs($start_y - $top_y))}]
    set y $top_y
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_cell] core_clk_retrunk_$index]
  set net [odb::dbNet_create $block core_clk_retrunk_${index}_net]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $net
  place_centred $repeater $x $y
  set feed $net
}
if {$repeaters} {
  $top_input disconnect
  $top_input connect $feed
}
puts [format "core_clk: %d trunk repeaters in place of %d, %.1f um from the root buffer to the top driver" \
  $repeaters $old_repeaters $length]
