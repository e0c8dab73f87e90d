# pipe_clk's root delay
#
# With the lane blocks of release 1.3 each lane's launch flops sit right above its pins, and the
# pipe_clk tree read 264 ps at SS after global routing against 299 ps for the grade's (runs grade-3
# and repair-4). Buffers right after the port add the same delay to every pipe_clk sink, so the lane
# windows, which compare each lane's data with its own forwarded clock, do not move. Three of them
# left the routed tree 26 ps over release 1.0's at SS (run repair-5), so repair/repair.mk names one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm pipe_clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {set iterm}]
set port_box [[lindex [[$block findBTerm pipe_clk] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set y [expr {[$port_box yMax] / double($dbu) + 2.0}]

set feed $port_net
set index 0
foreach cell $::env(GRADE_PIPE_DELAY) {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] pipe_clk_delay_$index]
  set net [odb::dbNet_create $block pipe_clk_delay_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  place_centred $buffer $x [expr {$y + 0.27 * $index}]
  set feed $net
  incr index
}
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $feed
}
puts "pipe_clk: $index delay buffers after the port ahead of [llength $port_loads] loads"
