# pipe_clk's root delay
#
# With the lane blocks of release 1.3 each lane's launch flops sit right above its pins, and the
# pipe_clk tree came out about 25 ps shorter than release 1.0's at both corners once routing offsets
# are allowed for (run repair-5), outside design review row G2's 15 ps. A chain of small buffers
# after the port adds the difference to every pipe_clk sink alike, so the lane windows, which
# compare each lane's data with its own forwarded clock, do not move.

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
