# Launch flops of a lane: the driver of each of its data pins, through port buffers and inverters.
# Raises an error where a pin has no such driver. Needs net_driver (flow/clock_nets.tcl).

proc lane_launch_flops {block lane} {
  set flops [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp "^pipe${lane}_tx_(data|sync_header|start_block|data_valid)" [$bterm getName]]} {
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
    dict set flops [$driver getName] $driver
  }
  if {[dict size $flops] == 0} {
    error "lane $lane: no launch flop found"
  }
  return [dict values $flops]
}
