# Detailed routing of a few nets of the routed database, in a scratch database cut to windows
# around them, with the new wiring copied back into the whole database.
#
# On the whole database the detailed router works through every region of the die in its first
# pass, whatever the nets it routes, and ran out of memory (runs route-5 and eco-3).

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_ROUTE_INPUT ECO_ROUTE_NETS ECO_ROUTE_OUTPUT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "ECO route: $name is not set"
  }
}

proc eco_route_time {step} {
  set in [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $in] -> peak
  close $in
  puts [format "ECO route: %s at %.1f s, peak memory %.2f GB" $step \
    [expr {([clock milliseconds] - $::eco_route_start) / 1000.0}] [expr {$peak / 1048576.0}]]
}
set eco_route_start [clock milliseconds]

# The scratch is cut in a database of its own and read in once it is done. The timer follows every
# change to the design it has loaded, and it crashed when a cell was swapped to a master made here.
set cut [odb::dbDatabase_create]
odb::read_db $cut $::env(ECO_ROUTE_INPUT)
set block [[$cut getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Nets to route
set touched [dict create]
set in [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $in]] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  if {[$net isSpecial]} {
    error "ECO route: $name is a special net"
  }
  dict set touched $name $net
}
close $in
if {![dict size $touched]} {
  error "ECO route: no nets in $::env(ECO_ROUTE_NETS)"
}

# Boxes as {x1 y1 x2 y2}
proc rect_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box_union {a b} {
  if {$a eq ""} {
    return $b
  }
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
    [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc clip {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] \
    [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc inside_area {box} {
  foreach area $::areas {
    if {[inside $box $area]} {
      return 1
    }
  }
  return 0
}

proc clip_areas {box} {
  set pieces {}
  foreach area $::areas {
    if {[overlaps $box $area]} {
      lappend pieces [clip $box $area]
    }
  }
  return $pieces
}

# Boxes that overlap or touch are merged, until none do
proc merge_boxes {boxes} {
  while 1 {
    set merged {}
    foreach box $boxes {
      set apart {}
      foreach other $merged {
        lassign $box ax1 ay1 ax2 ay2
        lassign $other bx1 by1 bx2 by2
        if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          set box [box_union $box $other]
        } else {
          lappend apart $other
        }
      }
      set merged [lappend apart $box]
    }
    if {[llength $merged] == [llength $boxes]} {
      return $merged
    }
    set boxes $merged
  }
}

# Wire decoding
# The decoder cannot hand a patch's rectangle to Tcl, so patches are read from the raw wire data,
# where opcode 14 holds the four offsets from the patch's point.
proc wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $patches
}

proc raw_wire {wire} {
  set raw {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# dbWire getBBox returns a type that Tcl cannot read, so the box is taken from the raw x and y
# (opcodes 4 and 5), grown by a micron for widths, vias and patches.
proc wire_box {wire} {
  set xs {}
  set ys {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      4 { lappend xs [$wire getData $i] }
      5 { lappend ys [$wire getData $i] }
    }
  }
  if {![llength $xs] || ![llength $ys]} {
    return {0 0 0 0}
  }
  set pad [[$wire getBlock] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $pad}] [expr {[tcl::mathfunc::min {*}$ys] - $pad}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $pad}] [expr {[tcl::mathfunc::max {*}$ys] + $pad}]]
}

# Pieces: {segment layer width x1 y1 x2 y2 ext1 ext2}, {via layer via x y},
# {patch layer x y dx1 dy1 dx2 dy2}
proc wire_pieces {wire} {
  set pieces {}
  set patches [wire_patches $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set xy ""
  set ext ""
  set rule ""
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set xy ""
        set rule ""
      }
      1 - 2 - 3 {
        set layer [$decoder getLayer]
        set xy [dict get $points [$decoder getJunctionValue]]
        set ext ""
        set rule ""
      }
      4 - 5 {
        set point [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        set next_ext [expr {$op == 5 ? [lindex $point 2] : ""}]
        set width [$layer getWidth]
        if {$rule ne "" && [$rule getLayer] eq $layer} {
          set width [$rule getWidth]
        }
        if {$xy ne ""} {
          lappend pieces [list segment $layer $width {*}$xy {*}[lrange $point 0 1] $ext $next_ext]
        }
        set xy [lrange $point 0 1]
        set ext $next_ext
        dict set points [$decoder getJunctionId] $xy
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend pieces [list via $layer $via {*}$xy]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set ext ""
        dict set points [$decoder getJunctionId] $xy
      }
      8 {
        set patches [lassign $patches offsets]
        lappend pieces [list patch $layer {*}$xy {*}$offsets]
      }
      9 - 10 {
      }
      11 {
        set rule [$decoder getRule]
      }
      default {
        error "ECO route: opcode $op in the wire of [[$wire getNet] getName] is not handled"
      }
    }
  }
  return $pieces
}

proc segment_box {layer width x1 y1 x2 y2 ext1 ext2} {
  set half [expr {$width / 2}]
  set ext1 [expr {$ext1 eq "" ? $half : $ext1}]
  set ext2 [expr {$ext2 eq "" ? $half : $ext2}]
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
  }
  if {$y1 == $y2} {
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
  }
  return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

# Pin shapes are placed by hand for the four orientations of standard cells; any other stops the
# script.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [rect_box $box] x1 y1 x2 y2
      switch $orient {
        R0 { set placed [list $x1 $y1 $x2 $y2] }
        MX { set placed [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
        MY { set placed [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
        R180 { set placed [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
        default { error "ECO route: orientation $orient of [$inst getName] is not handled" }
      }
      lassign $placed x1 y1 x2 y2
      lappend boxes [list [$layer getName] [expr {$x1 + $ox}] [expr {$y1 + $oy}] \
        [expr {$x2 + $ox}] [expr {$y2 + $oy}]]
    }
  }
  return $boxes
}

# Windows
# Each net's pins with the margin, the windows that overlap merged. Nets in distant parts of the die
# get windows of their own, since one window over them all would take in most of the die.
set margin 10
if {[env_var_exists_and_non_empty ECO_ROUTE_MARGIN]} {
  set margin $::env(ECO_ROUTE_MARGIN)
}
set margin [expr {round($margin * $dbu)}]
set die [rect_box [$block getDieArea]]
set windows {}
dict for {name net} $touched {
  set pins ""
  foreach iterm [$net getITerms] {
    set pins [box_union $pins [rect_box [$iterm getBBox]]]
  }
  foreach bterm [$net getBTerms] {
    set pins [box_union $pins [rect_box [$bterm getBBox]]]
  }
  if {$pins eq ""} {
    error "ECO route: $name has no pins"
  }
  lassign $pins x1 y1 x2 y2
  lappend windows [clip [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}]] $die]
}
set areas [merge_boxes $windows]

# Scratch die
# Cells across an area's edge are kept whole, and the die holds them and the areas with a ring of at
# least a micron. The die is snapped outward to the whole design's gcells, so that the global
# router's gcells in the scratch fall on the same lines.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "ECO route: [file tail $::env(ECO_ROUTE_INPUT)] has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc snap_out {box} {
  lassign $box x1 y1 x2 y2
  lassign $::die sx1 sy1 sx2 sy2
  foreach x $::grid_x {
    if {$x <= $x1} {
      set sx1 $x
    } elseif {$x >= $x2} {
      set sx2 $x
      break
    }
  }
  foreach y $::grid_y {
    if {$y <= $y1} {
      set sy1 $y
    } elseif {$y >= $y2} {
      set sy2 $y
      break
    }
  }
  return [clip [list $sx1 $sy1 $sx2 $sy2] $::die]
}

set scratch ""
foreach area $areas {
  set scratch [box_union $scratch $area]
}
set outside 0
foreach inst [$block getInsts] {
  set box [rect_box [$inst getBBox]]
  if {[llength [clip_areas $box]]} {
    set scratch [box_union $scratch $box]
  } else {
    odb::dbInst_destroy $inst
    incr outside
  }
}
lassign $scratch x1 y1 x2 y2
set scratch [snap_out [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] \
  [expr {$y2 + $dbu}]]]
set um [lmap area $areas {lmap v $area {expr {$v / double($dbu)}}}]
puts "ECO route: [llength $windows] nets in [llength $areas] areas $um um,\
  scratch die [lmap v $scratch {expr {$v / double($dbu)}}] um,\
  [llength [$block getInsts]] cells kept, $outside deleted"
eco_route_time "cells cut"

# Held nets
# Every other net keeps its shapes in the areas as special wires, which the router leaves alone.
# Nets left as wires without guides were routed again by the router, which changed some of them
# and did not converge. Vias across an area's edge are left out; their metal lies on the wires
# they join.
set held [dict create]
set dropped 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set kept {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[llength [clip_areas [wire_box $wire]]]} {
      foreach piece [wire_pieces $wire] {
        switch [lindex $piece 0] {
          segment {
            foreach shape [clip_areas [segment_box {*}[lrange $piece 1 end]]] {
              lappend kept [list [lindex $piece 1] {*}$shape]
            }
          }
          via {
            lassign $piece kind layer via x y
            lassign [rect_box [$via getBBox]] vx1 vy1 vx2 vy2
            set shape [list [expr {$vx1 + $x}] [expr {$vy1 + $y}] [expr {$vx2 + $x}] [expr {$vy2 + $y}]]
            if {[inside_area $shape]} {
              lappend kept [list $via $x $y]
            }
          }
          patch {
            lassign $piece kind layer x y dx1 dy1 dx2 dy2
            set shape [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            foreach shape [clip_areas $shape] {
              lappend kept [list $layer {*}$shape]
            }
          }
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach shape [clip_areas [rect_box $box]] {
          lappend kept [list [$box getTechLayer] {*}$shape]
        }
      }
    }
    odb::dbBTerm_destroy $bterm
  }
  if {![llength $kept] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  $net clearGuides
  $net setSpecial
  if {[llength $kept]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $kept {
      odb::dbSBox_create $swire {*}$shape NONE
    }
  }
  dict set held [$net getName] 1
}
puts "ECO route: [dict size $held] nets held as special wires, $dropped nets deleted"
eco_route_time "held nets"

# Held wiring over the routed nets' cells
# Pin access finds the access points of a group of like cells once, against the cells' own shapes
# and those of the cells beside them, and does not see the held wires. A new buffer that sat under
# another net's M2 had its output via put on that wire, and since the router cannot move a held wire
# the short stayed to the last iteration. Every cell on a routed net therefore gets a copy of its
# master with the held M1, V1 and M2 shapes within a reach of the cell as obstructions, so that pin
# access picks only points clear of them.
set reach [expr {round(0.1 * $dbu)}]
set cells [dict create]
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [rect_box [$inst getBBox]] x1 y1 x2 y2
    dict set cells [$inst getName] [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
      [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
}

set bin [expr {2 * $dbu}]
proc bin_keys {box} {
  lassign $box x1 y1 x2 y2
  set keys {}
  for {set x [expr {$x1 / $::bin}]} {$x <= $x2 / $::bin} {incr x} {
    for {set y [expr {$y1 / $::bin}]} {$y <= $y2 / $::bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}
set bins [dict create]
dict for {name box} $cells {
  foreach key [bin_keys $box] {
    dict lappend bins $key $name
  }
}

set over [dict create]
foreach name [dict keys $held] {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set dx [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
        set shapes [lmap box [$via getBoxes] {
          lassign [rect_box $box] x1 y1 x2 y2
          list [[$box getTechLayer] getName] [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
            [expr {$x2 + $dx}] [expr {$y2 + $dy}]
        }]
      } else {
        set shapes [list [list [[$sbox getTechLayer] getName] {*}[rect_box $sbox]]]
      }
      foreach shape $shapes {
        if {[lindex $shape 0] ni {M1 V1 M2}} {
          continue
        }
        set box [lrange $shape 1 4]
        set seen {}
        foreach key [bin_keys $box] {
          if {![dict exists $bins $key]} {
            continue
          }
          foreach cell [dict get $bins $key] {
            if {$cell ni $seen && [overlaps $box [dict get $cells $cell]]} {
              lappend seen $cell
              dict lappend over $cell [list $name [lindex $shape 0] \
                {*}[clip $box [dict get $cells $cell]]]
            }
          }
        }
      }
    }
  }
}

# Placed box to the master's frame; the four orientations are their own inverses
proc master_box {inst box} {
  lassign [$inst getOrigin] ox oy
  lassign $box x1 y1 x2 y2
  lassign [list [expr {$x1 - $ox}] [expr {$y1 - $oy}] [expr {$x2 - $ox}] [expr {$y2 - $oy}]] \
    x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { return [list $x1 $y1 $x2 $y2] }
    MX { return [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    MY { return [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
    R180 { return [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
  }
  error "ECO route: orientation [$inst getOrient] of [$inst getName] is not handled"
}

proc copy_master {master name obstructions} {
  set copy [odb::dbMaster_create [$master getLib] $name]
  $copy setType [$master getType]
  $copy setWidth [$master getWidth]
  $copy setHeight [$master getHeight]
  $copy setOrigin {*}[$master getOrigin]
  $copy setSite [$master getSite]
  if {[$master getSymmetryX]} {
    $copy setSymmetryX
  }
  if {[$master getSymmetryY]} {
    $copy setSymmetryY
  }
  if {[$master getSymmetryR90]} {
    $copy setSymmetryR90
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
      [$mterm getShape]]
    foreach mpin [$mterm getMPins] {
      set pin [odb::dbMPin_create $term]
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          error "ECO route: a via in pin [$mterm getName] of [$master getName] is not copied"
        }
        odb::dbBox_create $pin [$box getTechLayer] {*}[rect_box $box]
      }
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} {
      error "ECO route: a via in the obstructions of [$master getName] is not copied"
    }
    odb::dbBox_create $copy [$box getTechLayer] {*}[rect_box $box]
  }
  set tech [[$master getDb] getTech]
  foreach obstruction $obstructions {
    odb::dbBox_create $copy [$tech findLayer [lindex $obstruction 0]] {*}[lrange $obstruction 1 4]
  }
  $copy setFrozen
  return $copy
}

# A held M1 or V1 shape on a routed pin is a short that no access point avoids, so it stops the
# script. Held M2 over a routed pin is only counted. The held pins of these cells stay on their
# special nets, which pin access leaves out, and their shapes become obstructions as well. Moved to
# nets of one pin as below, some of them had no access point left under the obstructions, and the
# router stops on such a pin.
set covered {}
set conflicts 0
set copied [dict create]
dict for {name shapes} $over {
  set inst [$block findInst $name]
  set pins {}
  set obstructions {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [pin_boxes $iterm] {
      if {[dict exists $touched [$net getName]]} {
        lappend pins [list [[$iterm getMTerm] getName] {*}$box]
      } else {
        lappend obstructions [list [lindex $box 0] {*}[master_box $inst [lrange $box 1 4]]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape net layer x1 y1 x2 y2
    foreach pin $pins {
      lassign $pin pin_name pin_layer px1 py1 px2 py2
      if {![overlaps [list $x1 $y1 $x2 $y2] [list $px1 $py1 $px2 $py2]]} {
        continue
      }
      if {$layer in {M1 V1}} {
        puts "ECO route: held $layer of $net lies on pin $name/$pin_name"
        incr conflicts
      } elseif {$layer eq "M2"} {
        lappend covered $name/$pin_name
      }
    }
    lappend obstructions [list $layer {*}[master_box $inst [list $x1 $y1 $x2 $y2]]]
  }
  set master [$inst getMaster]
  set copy [copy_master $master [$master getName]_eco_route_[dict size $copied] $obstructions]
  if {![$inst swapMaster $copy]} {
    error "ECO route: the master of $name could not be swapped for its copy"
  }
  dict set copied $name 1
}
puts "ECO route: [dict size $copied] cells on the routed nets given the held wiring over them as\
  obstructions, [llength [lsort -unique $covered]] routed pins under held M2"
if {$conflicts} {
  error "ECO route: $conflicts held M1 or V1 shapes lie on routed pins, which the router cannot move"
}

# Pins beside the routed nets
# Pin access leaves out the pins of special nets. On a load of net8986 it then chose an access
# that the held via on the next pin blocks, and four violations stayed to the last iteration. The
# held pins on the cells within a micron of the routed nets' cells, other than the copies above, are
# moved to nets of one pin each, which pin access counts and neither router routes.
set near {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lassign [rect_box [[$iterm getInst] getBBox]] x1 y1 x2 y2
    lappend near [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $copied [$inst getName]]} {
    continue
  }
  set box [rect_box [$inst getBBox]]
  foreach cell $near {
    if {![overlaps $box $cell]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $held [$net getName]]} {
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block eco_route_pin_$moved]
        incr moved
      }
    }
    break
  }
}
puts "ECO route: $moved held pins beside the routed nets moved to nets of their own"

# Power grid
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [rect_box $sbox]
      if {[inside_area $box]} {
        continue
      }
      if {![$sbox isVia]} {
        foreach shape [clip_areas $box] {
          odb::dbSBox_create $swire [$sbox getTechLayer] {*}$shape [$sbox getWireShapeType]
        }
      }
      odb::dbSBox_destroy $sbox
    }
  }
}

# Obstructions and blockages
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  set box [rect_box [$obstruction getBBox]]
  if {[inside_area $box]} {
    continue
  }
  foreach shape [clip_areas $box] {
    odb::dbObstruction_create $block $layer {*}$shape
  }
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  set box [rect_box [$blockage getBBox]]
  if {[inside_area $box]} {
    continue
  }
  foreach shape [clip_areas $box] {
    odb::dbBlockage_create $block {*}$shape
  }
  odb::dbBlockage_destroy $blockage
}

# Markers of an earlier check
# The router's checks leave out corner spacing between a routed wire and a special wire, so a
# routed net's via or patch can sit diagonally too close to a held net's corner (run eco-7:
# request_write's QN net beside a clock leaf, M3). flow/eco_route_check.tcl finds these in the
# whole database after the write-back, and each marker comes back here as an obstruction on its
# layer, grown by the layer's pitch, so that the next route keeps its metal out of that corner.
set marked 0
if {[env_var_exists_and_non_empty ECO_ROUTE_BLOCKAGES] && [file exists $::env(ECO_ROUTE_BLOCKAGES)]} {
  set in [open $::env(ECO_ROUTE_BLOCKAGES)]
  foreach line [split [read $in] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
      error "ECO route: unparsed line in $::env(ECO_ROUTE_BLOCKAGES): $line"
    }
    set layer [[$cut getTech] findLayer $name]
    if {$layer eq "NULL"} {
      error "ECO route: no layer $name in $::env(ECO_ROUTE_BLOCKAGES)"
    }
    set pitch [$layer getPitch]
    set shape [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]
    foreach piece [clip_areas $shape] {
      odb::dbObstruction_create $block $layer {*}$piece
      incr marked
    }
  }
  close $in
}
puts "ECO route: $marked obstructions from markers of an earlier check"

# Ports of the routed nets
dict for {name net} $touched {
  foreach bterm [$net getBTerms] {
    if {![inside_area [rect_box [$bterm getBBox]]]} {
      error "ECO route: port [$bterm getName] of $name lies outside the areas"
    }
  }
}

# Rows
foreach row [$block getRows] {
  lassign [$row getOrigin] ox oy
  set step [$row getSpacing]
  set top [expr {$oy + [[$row getSite] getHeight]}]
  set end [expr {$ox + [$row getSiteCount] * $step}]
  set index 0
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    set first [expr {$ox >= $ax1 ? $ox : $ox + (($ax1 - $ox + $step - 1) / $step) * $step}]
    set count [expr {(min($end, $ax2) - $first) / $step}]
    if {$oy >= $ay1 && $top <= $ay2 && $count > 0} {
      odb::dbRow_create $block [$row getName]_eco$index [$row getSite] $first $oy \
        [$row getOrient] [$row getDirection] $count $step
    }
    incr index
  }
  odb::dbRow_destroy $row
}

# Tracks
lassign $scratch sx1 sy1 sx2 sy2
foreach tracks [$block getTrackGrids] {
  set layer [$tracks getTechLayer]
  set patterns {}
  foreach axis {X Y} low [list $sx1 $sy1] high [list $sx2 $sy2] {
    for {set i 0} {$i < [$tracks getNumGridPatterns$axis]} {incr i} {
      lassign [$tracks getGridPattern$axis $i] origin count step
      set first [expr {$origin >= $low ? $origin : $origin + (($low - $origin + $step - 1) / $step) * $step}]
      set last [expr {min($origin + ($count - 1) * $step, $high)}]
      if {$last >= $first} {
        lappend patterns [list $axis $first [expr {($last - $first) / $step + 1}] $step]
      }
    }
  }
  odb::dbTrackGrid_destroy $tracks
  set tracks [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns {
    lassign $pattern axis first count step
    $tracks addGridPattern$axis $first $count $step
  }
}

$block setDieArea [odb::Rect scratch_die_area $sx1 $sy1 $sx2 $sy2]
$block setCoreArea [odb::Rect scratch_core_area $sx1 $sy1 $sx2 $sy2]

# Outside the areas
# The die outside the areas is obstructed on every routing layer, so that the router keeps the new
# wires a spacing away from the areas' edges, beyond which it sees no shape.
set xs [lsort -integer -unique [concat $sx1 $sx2 [lmap area $areas {lindex $area 0}] \
  [lmap area $areas {lindex $area 2}]]]
set ys [lsort -integer -unique [concat $sy1 $sy2 [lmap area $areas {lindex $area 1}] \
  [lmap area $areas {lindex $area 3}]]]
set routing_layers {}
foreach layer [[$cut getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    if {![inside_area [list $x1 $y1 $x2 $y2]]} {
      foreach layer $routing_layers {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      }
    }
  }
}

# Pin access of the whole design
# The router crashed in dbITerm::setAccessPoint when it wrote its access points over those the
# database keeps from routing the whole design, so they are cleared and found again here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[$block getDb] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set i 0} {$i < $count} {incr i} {
          $mpin clearPinAccess $i
        }
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# Routed nets cleared
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set scratch_file $::env(RESULTS_DIR)/eco_route_scratch_in.odb
odb::write_db $cut $scratch_file
odb::dbDatabase_destroy $cut
read_db $scratch_file
set block [ord::get_db_block]
dict for {name net} $touched {
  dict set touched $name [$block findNet $name]
}
eco_route_time "scratch"

# Global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
global_route -verbose
eco_route_time "global route"

# Detailed route
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
eco_route_time "detailed route"

write_db $::env(RESULTS_DIR)/eco_route_scratch.odb
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "ECO route: $violations violations in the scratch, see eco_route_drc.rpt"
}

# Wiring of the routed nets
proc wire_ops {wire} {
  set ops {}
  set patches [wire_patches $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      }
      3 {
        lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via [[$decoder getTechVia] getName]] }
      8 {
        set patches [lassign $patches offsets]
        lappend ops [list patch {*}$offsets]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      default {
        error "ECO route: opcode $op in the wire of [[$wire getNet] getName] is not copied"
      }
    }
  }
  return $ops
}

set routed [dict create]
set raw [dict create]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO route: $name has no wire after detailed routing"
  }
  dict set routed $name [wire_ops $wire]
  dict set raw $name [raw_wire $wire]
}

# Whole database
set full [odb::dbDatabase_create]
odb::read_db $full $::env(ECO_ROUTE_INPUT)
set full_block [[$full getChip] getBlock]
set full_tech [$full getTech]
eco_route_time "whole database read"

proc full_layer {name} {
  set layer [$::full_tech findLayer $name]
  if {$layer eq "NULL"} {
    error "ECO route: no layer $name in the whole database"
  }
  return $layer
}

proc full_via {name} {
  set via [$::full_tech findVia $name]
  if {$via eq "NULL"} {
    set via [$::full_block findVia $name]
  }
  if {$via eq "NULL"} {
    error "ECO route: no via $name in the whole database"
  }
  return $via
}

# Write-back
# With three numbers addPoint takes the last as an extension, as the decoder gave it. Both
# databases hold the same technology, so the raw wire data of the copy must equal the scratch's.
dict for {name ops} $routed {
  set net [$full_block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name in the whole database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set args [lrange $op 1 end]
    switch [lindex $op 0] {
      path { $encoder newPath [full_layer [lindex $args 0]] [lindex $args 1] }
      junction { $encoder newPath {*}$args }
      short {
        lassign $args junction layer type
        $encoder newPathShort $junction [full_layer $layer] $type
      }
      virtual {
        lassign $args junction layer type
        $encoder newPathVirtualWire $junction [full_layer $layer] $type
      }
      point { $encoder addPoint {*}$args }
      via { $encoder addVia [full_via [lindex $args 0]] }
      tech_via { $encoder addTechVia [full_via [lindex $args 0]] }
      patch { $encoder addRect {*}$args }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$full_block findInst $inst] findITerm $pin]
      }
      bterm { $encoder addBTerm [$full_block findBTerm [lindex $args 0]] }
    }
  }
  $encoder end
  if {[raw_wire $wire] ne [dict get $raw $name]} {
    error "ECO route: the wire of $name differs from the scratch's after the copy"
  }
}
eco_route_time "write-back"

# Connectivity
proc find_root {parents item} {
  upvar 1 $parents parent
  while {$parent($item) != $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

# Returns {groups pins pieces}
proc net_groups {net} {
  set nodes {}
  foreach piece [wire_pieces [$net getWire]] {
    switch [lindex $piece 0] {
      segment {
        set layer [lindex $piece 1]
        set boxes [list [list [$layer getName] {*}[segment_box {*}[lrange $piece 1 end]]]]
      }
      via {
        lassign $piece kind layer via x y
        set boxes {}
        foreach box [$via getBoxes] {
          lassign [rect_box $box] x1 y1 x2 y2
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x1 + $x}] [expr {$y1 + $y}] \
            [expr {$x2 + $x}] [expr {$y2 + $y}]]
        }
      }
      patch {
        lassign $piece kind layer x y dx1 dy1 dx2 dy2
        set boxes [list [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]]
      }
    }
    lappend nodes $boxes
  }
  set pieces [llength $nodes]
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend nodes [pin_boxes $iterm]
      incr pins
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend nodes [lmap box [$bpin getBoxes] {
        list [[$box getTechLayer] getName] {*}[rect_box $box]
      }]
      incr pins
    }
  }
  array set parent {}
  set by_layer [dict create]
  set index 0
  foreach boxes $nodes {
    set parent($index) $index
    foreach box $boxes {
      dict lappend by_layer [lindex $box 0] [list $index {*}[lrange $box 1 4]]
    }
    incr index
  }
  dict for {layer boxes} $by_layer {
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] a ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] b bx1 by1 bx2 by2
        if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          set ra [find_root parent $a]
          set rb [find_root parent $b]
          if {$ra != $rb} {
            set parent($ra) $rb
          }
        }
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $index} {incr i} {
    lappend roots [find_root parent $i]
  }
  return [list [llength [lsort -unique $roots]] $pins $pieces]
}

set opens 0
dict for {name ops} $routed {
  lassign [net_groups [$full_block findNet $name]] groups pins pieces
  set counts [dict create path 0 tech_via 0 via 0 patch 0]
  foreach op $ops {
    dict incr counts [lindex $op 0]
  }
  set vias [expr {[dict get $counts tech_via] + [dict get $counts via]}]
  puts "ECO route: $name has $pins pins and $pieces pieces of wire\
    ([expr {$pieces - $vias - [dict get $counts patch]}] segments, $vias vias,\
    [dict get $counts patch] patches) in $groups connected groups"
  if {$groups != 1} {
    incr opens
  }
}
if {$opens} {
  error "ECO route: $opens routed nets are open in the whole database"
}
eco_route_time "connectivity"

odb::write_db $full $::env(ECO_ROUTE_OUTPUT)
eco_route_time "output written"
puts "ECO route: done"
