# Pin placement, from the placed macros

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pins in order along one edge, from one coordinate to the other, on the edge layer's tracks
# (M4 on the west edge, M5 on the north and south edges, both at a 0.048 um pitch from 0.012 um)
proc spread {names side from to} {
  if {![llength $names]} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0.0}]
  set position $from
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track [um [$die yMax]]] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

# Macro geometry: each port's pair of payload SRAMs, and the endpoint SRAMs in the west strip
set channels {}
set columns {}
for {set port 0} {$port < 4} {incr port} {
  set boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![string match "*port${port}_*_ram*" [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box xMax]]
  }]]
  lappend columns [list [lindex $boxes 0 0] [lindex $boxes 1 1]]
  lappend channels [list [lindex $boxes 0 1] [lindex $boxes 1 0]]
}
set strip_right [lindex $columns 0 0]
set endpoint_top 0.0
set endpoint_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set endpoint_top [expr {max($endpoint_top, [um [[$inst getBBox] yMax]])}]
    set endpoint_right [expr {max($endpoint_right, [um [[$inst getBBox] xMax]])}]
  }
}
set halo $::env(MACRO_HALO)

# West edge, north to south above the endpoint SRAMs: DMA writes, protocol requests, link state
set west [concat [ports dma_wr_*] [ports pe_req_*] [ports link_*]]
spread $west west [expr {$die_top - 2.0}] [expr {$endpoint_top + $halo + 2.0}]

# North-west corner: hclk and its reset, then the AHB slave along the west strip
spread {hclk hresetn} north 0.5 1.5
spread [ports ahb_*] north 3.0 [expr {$strip_right - 2.0}]

# North edge, the channel mouths: acknowledgements and credits spread over all four, with core_clk
# and its reset in the middle of the mouth nearest the middle of the edge
set receive [ports rx_*]
set central 0
for {set port 0} {$port < 4} {incr port} {
  set mouth [expr {([lindex $channels $port 0] + [lindex $channels $port 1]) / 2}]
  set best [expr {([lindex $channels $central 0] + [lindex $channels $central 1]) / 2}]
  if {abs($mouth - $die_right / 2) < abs($best - $die_right / 2)} {
    set central $port
  }
}
for {set port 0} {$port < 4} {incr port} {
  lassign [lindex $channels $port] left right
  set group [lrange $receive [expr {$port * [llength $receive] / 4}] [expr {($port + 1) * [llength $receive] / 4 - 1}]]
  if {$port == $central} {
    set mouth [expr {($left + $right) / 2}]
    spread $group north [expr {$left + $halo + 2.0}] [expr {$mouth - 2.0}]
    spread {core_clk core_rst_n} north $mouth [expr {$mouth + 1.0}]
  } else {
    spread $group north [expr {$left + $halo + 2.0}] [expr {$right - $halo - 2.0}]
  }
}

# South edge: each lane's pins under its column, the forwarded clock among its data. Lane 3 stays
# west of the keep-out.
set keepout_left [expr {$die_right - 35.0}]
set lane_pitch 0.336
for {set lane 0} {$lane < 4} {incr lane} {
  set outputs [concat [ports pipe${lane}_tx_data*] [ports pipe${lane}_tx_sync_header*] [ports pipe${lane}_tx_start_block]]
  set half [expr {[llength $outputs] / 2}]
  set pins [concat [lrange $outputs 0 $half-1] pipe${lane}_tx_clk [lrange $outputs $half end] [ports pipe${lane}_phy_status*]]
  set span [expr {([llength $pins] - 1) * $lane_pitch}]
  lassign [lindex $columns $lane] left right
  if {$lane == 3} {
    set right [expr {$keepout_left - 1.0}]
  }
  set center [expr {($left + $right) / 2}]
  if {$center - $span / 2 < $left + 1.0} {
    error "Pins: lane $lane needs [format %.1f $span] um, more than its column leaves"
  }
  spread $pins south [expr {$center - $span / 2}] [expr {$center + $span / 2}]
}

# pipe_clk and its reset between lanes 1 and 2
set between [lindex $columns 2 0]
spread {pipe_clk pipe_rst_n} south [expr {$between - 0.5}] [expr {$between + 0.5}]

# Scan ports along the south edge of the west strip, east of the endpoint SRAMs
spread [concat scan_en scan_mode [ports scan_in*] [ports scan_out*]] south \
  [expr {$endpoint_right + $halo + 1.0}] [expr {$strip_right - 1.0}]
