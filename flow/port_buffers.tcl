# Port buffers
# Every port that switches needs its own buffer. Scan ports that the stitching wired straight to a
# flop, and port buffers that timing repair later removed, leave a few without one. New buffers
# stand level with their pin and are legalized by the caller.

set block [ord::get_db_block]
proc buffer_master {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# Clocks have their own drivers, and scan_mode is held by case analysis in every mode.
set quiet_ports {core_clk pipe_clk hclk scan_mode}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $quiet_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [buffer_master [[[lindex $iterms 0] getMTerm] getMaster]]} {
      continue
    }
  } else {
    set driver [lindex $iterms 0]
    if {[llength $iterms] == 1 && [buffer_master [[$driver getMTerm] getMaster]]} {
      continue
    }
    if {[llength $iterms] == 1 && [regexp {^TIE} [[[$driver getMTerm] getMaster] getName]]} {
      continue
    }
  }
  if {[llength $iterms] == 0} {
    continue
  }

  set name [$bterm getName]
  set clean [regsub -all {[^A-Za-z0-9_]} $name _]
  set suffix ""
  while {[$block findInst port_buffer_$clean$suffix] ne "NULL"} {
    set suffix _[expr {$suffix eq "" ? 1 : [string range $suffix 1 end] + 1}]
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$clean$suffix]
  set branch [odb::dbNet_create $block port_net_$clean$suffix]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
  } else {
    $bterm disconnect
    $bterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
  }

  # Inside the core, level with the pin
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO: port buffer [$buffer getName] on $name"
}

# scan_mode net
# Case analysis holds scan_mode in every mode, so repair never sees its slew, which sign-off judges
# all the same (0.675 ns at SS on its nine loads in route-4). Its net is repaired here with the case
# lifted, and the case is set again at once.
# The ECO stage has extracted parasitics by then, and keeps them.
unset_case_analysis [get_ports scan_mode]
if {![info exists ::parasitics_extracted]} {
  estimate_parasitics -placement
}
if {![info exists ::repair_margins]} {
  set ::repair_margins [list $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
}
repair_design -slew_margin [lindex $::repair_margins 0] -cap_margin [lindex $::repair_margins 1]
set_case_analysis 0 [get_ports scan_mode]
