# Lane clusters, before global routing
#
# Each lane's data is launched on the falling edge of pipe_clk and its forwarded clock leaves
# through the lane's clock gate, so both start from the same leaf of the tree. A chain of buffers
# after the gate then delays the forwarded clock by the launch flops' clock-to-output and a little
# more, so that the data switches in the middle of its window at the pins rather than at its late
# edge.

source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_R
set delay_master [[ord::get_db] findMaster $delay_cell]

# Chain lengths of lanes 0 to 3. With two cells each, the lane window report on the clock tree
# database put the middle of lanes 0 to 2 about 16 ps before the falling edge and lane 3 15 ps
# after it, against the window's middle at 43 ps before. A cell adds about 27 ps at SS.
set lengths {3 3 3 4}

foreach lane {0 1 2 3} length $lengths {
  set gate [$block findInst port${lane}_gearbox.u_tx_clock_gate.u_icg]
  if {$gate eq "NULL"} {
    set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] \
      "*${lane}_gearbox*tx_clock_gate*"]
    error "lane $lane clock gate not found by its name; similar: $matches"
  }

  # Launch flops: each data pin's driver, through the port buffer and inverter
  set leaves [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp "^pipe${lane}_tx_(data|sync_header|start_block)" [$bterm getName]]} {
      continue
    }
    set driver [net_driver [$bterm getNet]]
    while {$driver ne "NULL" && [$driver findITerm CLK] eq "NULL" \
        && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
      error "lane $lane: [$bterm getName] is not driven by a flop through buffers"
    }
    dict incr leaves [[[$driver findITerm CLK] getNet] getName]
  }
  if {[dict size $leaves] == 0} {
    error "lane $lane: no launch flop found"
  }

  # The gate joins the leaf of the lane's launch flops, when that leaf is free of other gates
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set gate_clock [$gate findITerm CLK]
  set path [clock_path_to_root $leaf]
  if {[lindex $path 1] == 0 && [$gate_clock getNet] ne $leaf} {
    puts "lane $lane: clock gate moves from [[$gate_clock getNet] getName] to [$leaf getName]"
    $gate_clock disconnect
    $gate_clock connect $leaf
  }
  puts "lane $lane: [dict size $leaves] leaves hold its launch flops ([dict values $leaves])"

  # The delay chain between the gate and the port
  set gate_out [$gate findITerm GCLK]
  set port_net [$gate_out getNet]
  set previous $gate_out
  set location [$gate getLocation]
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master lane${lane}_clock_delay_$index]
    set net [odb::dbNet_create $block lane${lane}_clock_delay_net_$index]
    $previous disconnect
    $previous connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set previous [$buffer findITerm Y]
  }
  puts "lane $lane: $length delay cells ($delay_cell) on the forwarded clock"
}

global_connect
detailed_placement
check_placement -verbose
