# Release 1.1 on release 1.0's routed database: the netlist change and the placement of its cells
#
# In the AHB bridge a decode of the address marks the listed registers, and an address off the map
# turns the bridge's size check into a miss, so that the transfer gets the ERROR response as a
# transfer of the wrong size does. In the register block the ID read sets bit 0 of the response.
# New cells go into filler space next to the logic they join, and no other cell moves. The nets
# whose pins change are listed for the router.

foreach name {ECO_INPUT ECO_OUTPUT ECO_NETS FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO 1.1: $name is not set"
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1.1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO 1.1: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO 1.1: [$inst getName] has no output"
}

# The net on which the logic reads a port, past its input buffers and hold buffers
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO 1.1: no port $port"
  }
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [output_net $inst]
  }
}

# Nets whose pins change
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO 1.1: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# A new cell, with {pin net ...}
set new_cells {}
proc add_cell {name master_name pins} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "ECO 1.1: instance $name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO 1.1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO 1.1: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "ECO 1.1: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
  lappend ::new_cells $inst
  return $inst
}

# Listed addresses
# Word addresses 0x000-0x018, 0x020-0x06C, 0x080-0x094 and 0x100-0x13C, from byte address bits
# 11 to 2:
#   high_zero     = !(a11 | a10 | a9)
#   weight_words  = high_zero & a8 & !a7 & !a6
#   endpoint_words = high_zero & !a8 & a7 & !a6 & !a5 & !(a4 & a3)
#   low_words     = high_zero & !a8 & !a7 & !(a6 & a5 & a4) & !(!a6 & !a5 & a4 & a3 & a2)
#   listed        = weight_words | endpoint_words | low_words
for {set bit 2} {$bit < 12} {incr bit} {
  set a($bit) [port_net "ahb_haddr\[$bit\]"]
  touch $a($bit)
  puts "ECO 1.1: ahb_haddr\[$bit\] reaches the bridge on [$a($bit) getName]"
}

set high_zero [new_net u_ahb_bridge.eco_high_zero]
set not_a7_a6 [new_net u_ahb_bridge.eco_not_a7_a6]
set weight_words [new_net u_ahb_bridge.eco_weight_words]
set not_a6_a5 [new_net u_ahb_bridge.eco_not_a6_a5]
set not_a4_and_a3 [new_net u_ahb_bridge.eco_not_a4_and_a3]
set not_a8 [new_net u_ahb_bridge.eco_not_a8]
set endpoint_words [new_net u_ahb_bridge.eco_endpoint_words]
set not_a8_a7 [new_net u_ahb_bridge.eco_not_a8_a7]
set not_a6_and_a5_and_a4 [new_net u_ahb_bridge.eco_not_a6_and_a5_and_a4]
set a4_and_a3_and_a2 [new_net u_ahb_bridge.eco_a4_and_a3_and_a2]
set not_word_7 [new_net u_ahb_bridge.eco_not_word_7]
set low_words [new_net u_ahb_bridge.eco_low_words]
set address_listed [new_net u_ahb_bridge.address_listed]

set decode_cells {}
lappend decode_cells [add_cell u_ahb_bridge.eco_high_zero_nor NOR3x1_ASAP7_75t_R \
  [list A $a(11) B $a(10) C $a(9) Y $high_zero]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_a7_a6_nor NOR2x1_ASAP7_75t_R \
  [list A $a(7) B $a(6) Y $not_a7_a6]]
lappend decode_cells [add_cell u_ahb_bridge.eco_weight_words_and AND3x1_ASAP7_75t_R \
  [list A $high_zero B $a(8) C $not_a7_a6 Y $weight_words]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_a6_a5_nor NOR2x1_ASAP7_75t_R \
  [list A $a(6) B $a(5) Y $not_a6_a5]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_a4_and_a3_nand NAND2x1_ASAP7_75t_R \
  [list A $a(4) B $a(3) Y $not_a4_and_a3]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_a8_inv INVx1_ASAP7_75t_R \
  [list A $a(8) Y $not_a8]]
lappend decode_cells [add_cell u_ahb_bridge.eco_endpoint_words_and AND5x1_ASAP7_75t_R \
  [list A $high_zero B $not_a8 C $a(7) D $not_a6_a5 E $not_a4_and_a3 Y $endpoint_words]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_a8_a7_nor NOR2x1_ASAP7_75t_R \
  [list A $a(8) B $a(7) Y $not_a8_a7]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_a6_and_a5_and_a4_nand NAND3x1_ASAP7_75t_R \
  [list A $a(6) B $a(5) C $a(4) Y $not_a6_and_a5_and_a4]]
lappend decode_cells [add_cell u_ahb_bridge.eco_a4_and_a3_and_a2_and AND3x1_ASAP7_75t_R \
  [list A $a(4) B $a(3) C $a(2) Y $a4_and_a3_and_a2]]
lappend decode_cells [add_cell u_ahb_bridge.eco_not_word_7_nand NAND2x1_ASAP7_75t_R \
  [list A $not_a6_a5 B $a4_and_a3_and_a2 Y $not_word_7]]
lappend decode_cells [add_cell u_ahb_bridge.eco_low_words_and AND4x1_ASAP7_75t_R \
  [list A $high_zero B $not_a8_a7 C $not_a6_and_a5_and_a4 D $not_word_7 Y $low_words]]
lappend decode_cells [add_cell u_ahb_bridge.eco_address_listed_or OR3x1_ASAP7_75t_R \
  [list A $weight_words B $endpoint_words C $low_words Y $address_listed]]

# Size check
# The bridge's size check reads hsize[1] through a single inverter. That inverter now reads hsize[1]
# AND the decode, so an unlisted address fails the check both in the address phase and in the
# capture during reset.
set hsize_1 [port_net "ahb_hsize\[1\]"]
set loads {}
foreach iterm [$hsize_1 getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1 || ![string match "INV*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  error "ECO 1.1: ahb_hsize\[1\] no longer reaches the bridge through one inverter"
}
set size_inverter [[lindex $loads 0] getInst]
set size_load [lindex $loads 0]
puts "ECO 1.1: ahb_hsize\[1\] reaches the size check at [$size_inverter getName] on [$hsize_1 getName]"
touch $hsize_1
$size_load disconnect
set hsize_1_listed [new_net u_ahb_bridge.eco_hsize_1_listed]
$size_load connect $hsize_1_listed
set size_cell [add_cell u_ahb_bridge.eco_hsize_1_listed_and AND2x2_ASAP7_75t_R \
  [list A $hsize_1 B $address_listed Y $hsize_1_listed]]

# ID bit 0
# Registers are scan flops with an inverted output (QN). The response register's D input takes
# its 1.0 value OR (request_valid AND sel_id AND NOT request_write), which is the ID register's new
# bit 0 on a read, and 0 on a write, as for every other bit.
set response_flop [find_inst {u_regs.resp_rdata\[0\]$_SDFFCE_PP0P_}]
set valid_flop [find_inst {u_regs.request_valid$_SDFF_PN0_}]
set select_flop [find_inst {u_regs.sel_id$_DFFE_PP_}]
set write_flop [find_inst {u_regs.request_write$_DFFE_PP_}]
foreach flop [list $response_flop $valid_flop $select_flop $write_flop] {
  if {![string match "SDFH*" [[$flop getMaster] getName]]} {
    error "ECO 1.1: [$flop getName] is not an SDFH flop"
  }
}
set not_valid [pin_net $valid_flop QN]
set not_select [pin_net $select_flop QN]
set not_write [pin_net $write_flop QN]
set response_next [pin_net $response_flop D]
touch $not_valid
touch $not_select
touch $not_write
touch $response_next

set id_select [new_net u_regs.eco_id_select]
set response_next_id [new_net u_regs.eco_resp_rdata_0_next]
set response_d [$response_flop findITerm D]
$response_d disconnect
$response_d connect $response_next_id
set id_cells {}
lappend id_cells [add_cell u_regs.eco_id_select_nor NOR2x1_ASAP7_75t_R \
  [list A $not_valid B $not_select Y $id_select]]
lappend id_cells [add_cell u_regs.eco_resp_rdata_0_ao AO21x1_ASAP7_75t_R \
  [list A1 $id_select A2 $not_write B $response_next Y $response_next_id]]

# Placement
# Each cell goes into the nearest stretch of filler sites in its own row orientation, as close as
# possible to the pins that it joins. The fillers under it are removed, and fill goes back into the
# sites that are left over.
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Centre of the pins of existing cells on a cell's nets, or of the given cells
proc anchor {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "ECO 1.1: [$inst getName] joins no placed cell"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Row by row: {y orient x1 x2 site_width}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}

# Cells that overlap a box, from a grid of buckets 10 um wide and a row high
set bucket_size [expr {10 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [inst_box $inst] x1 y1 x2 y2
  for {set column [expr {$x1 / $bucket_size}]} {$column <= $x2 / $bucket_size} {incr column} {
    for {set line [expr {$y1 / $row_height}]} {$line * $row_height < $y2} {incr line} {
      lappend bucket($column,$line) $inst
    }
  }
}
proc overlapping {box} {
  lassign $box x1 y1 x2 y2
  set found {}
  for {set column [expr {$x1 / $::bucket_size}]} {$column <= $x2 / $::bucket_size} {incr column} {
    if {![info exists ::bucket($column,[expr {$y1 / $::row_height}])]} {
      continue
    }
    foreach inst $::bucket($column,[expr {$y1 / $::row_height}]) {
      lassign [inst_box $inst] bx1 by1 bx2 by2
      if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

# Sites next to an anchor, nearest first, within a search radius
proc place_near {inst anchor_x anchor_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set radius [expr {20 * $::dbu}]
  set candidates {}
  foreach row $::rows {
    lassign $row y orient x1 x2 site
    if {abs($y - $anchor_y) > $radius || $x2 - $x1 < $width} {
      continue
    }
    set low [expr {max($x1, $anchor_x - $radius)}]
    set high [expr {min($x2 - $width, $anchor_x + $radius)}]
    set low [expr {$x1 + (($low - $x1 + $site - 1) / $site) * $site}]
    for {set x $low} {$x <= $high} {incr x $site} {
      lappend candidates [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $x $y $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set free 1
    set under {}
    foreach other [overlapping $box] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        set free 0
        break
      }
      lappend under $other
    }
    if {!$free} {
      continue
    }
    foreach filler $under {
      odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The new cell takes its place in the buckets
    lassign [inst_box $inst] bx1 by1 bx2 by2
    for {set column [expr {$bx1 / $::bucket_size}]} {$column <= $bx2 / $::bucket_size} {incr column} {
      set key $column,[expr {$by1 / $::row_height}]
      set kept {}
      foreach other $::bucket($key) {
        if {$other ni $under} {
          lappend kept $other
        }
      }
      set ::bucket($key) [lappend kept $inst]
    }
    puts [format "ECO 1.1: %s (%s) at (%.3f, %.3f) um %s, %.2f um from its pins, %d fillers removed" \
      [$inst getName] [$master getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      $orient [expr {$distance / double($::dbu)}] [llength $under]]
    incr ::fillers_removed [llength $under]
    return
  }
  error "ECO 1.1: no free sites for [$inst getName] within 20 um"
}

set fillers_removed 0
# The decode is placed from the address side towards the size check, each cell next to what it
# joins among the cells already placed.
foreach inst [concat $decode_cells [list $size_cell] $id_cells] {
  lassign [anchor $inst] x y
  place_near $inst $x $y
}

# Fill in the sites left over
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set fillers_added 0
foreach inst [$block getInsts] {
  if {[string match "ECO_FILLER_*" [$inst getName]]} {
    incr fillers_added
  }
}
check_placement -verbose

# Supply pins of the new cells
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "ECO 1.1: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

puts "ECO 1.1: [llength $new_cells] cells added, $fillers_removed fillers removed, $fillers_added fillers added"
set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "ECO 1.1: [dict size $touched] nets to route, listed in [file tail $::env(ECO_NETS)]"
write_db $::env(ECO_OUTPUT)
puts "ECO 1.1: done"
