# LEF abstract against the database it was written from (ODB and VIEWS from the environment)

proc fail {message} {
  puts "views check: FAIL: $message"
  exit 1
}

foreach name {ODB VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set views $::env(VIEWS)
foreach file [list $::env(ODB) $views/txs.lef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
read_lef -library $views/txs.lef
set master [[ord::get_db] findMaster txs]
if {$master eq "NULL"} {
  fail "$views/txs.lef has no macro txs"
}
if {![$master isBlock]} {
  fail "txs in $views/txs.lef is not a block"
}

# Outline
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "txs.lef is [$master getWidth] x [$master getHeight] and the die [$width] x [$height] database units"
}

proc edge {rect width height} {
  lassign $rect x1 y1 x2 y2
  set edges {}
  if {$x1 <= 0} { lappend edges west }
  if {$x2 >= $width} { lappend edges east }
  if {$y1 <= 0} { lappend edges south }
  if {$y2 >= $height} { lappend edges north }
  return [join $edges ,]
}

# Keep-out: the placement blockage in the south-east corner, obstructed on every metal
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
}
if {[llength $keepout] != 1} {
  fail "the database has [llength $keepout] placement blockages, not the one keep-out"
}
set keepout [lindex $keepout 0]
set dbu [$block getDbUnitsPerMicron]
lassign $keepout kx1 ky1 kx2 ky2
if {$kx2 != $width || $ky1 != 0 || ($kx2 - $kx1) != 35 * $dbu || ($ky2 - $ky1) != 35 * $dbu} {
  fail "the keep-out $keepout is not 35 x 35 um in the south-east corner"
}
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $metals {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] - $x0 <= $kx1 && [$box yMin] - $y0 <= $ky1
        && [$box xMax] - $x0 >= $kx2 && [$box yMax] - $y0 >= $ky2} {
      set found 1
    }
  }
  if {!$found} {
    fail "the database has no obstruction over the keep-out on $layer"
  }
}

# Pins of the database: name, direction, use, and each shape with its layer and edge
set database {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$rect [edge $rect $width $height]]
    }
  }
  dict set database [$bterm getName] [list [string tolower [$bterm getIoType]] [$bterm getSigType] [lsort $shapes]]
}

set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$rect [edge $rect $width $height]]
    }
  }
  dict set abstract [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType] [lsort $shapes]]
}

set signals 0
set edges {}
dict for {name pin} $database {
  lassign $pin direction use shapes
  if {![dict exists $abstract $name]} {
    fail "pin $name of the database is missing in txs.lef"
  }
  lassign [dict get $abstract $name] lef_direction lef_use lef_shapes
  if {$lef_direction ne $direction || $lef_use ne $use} {
    fail "pin $name is $direction $use in the database and $lef_direction $lef_use in txs.lef"
  }
  if {$lef_shapes ne $shapes} {
    fail "pin $name has the shapes {$shapes} in the database and {$lef_shapes} in txs.lef"
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 side
    if {$use in {POWER GROUND}} {
      if {$layer ni {M8 M9}} {
        fail "supply pin $name has a shape on $layer"
      }
    } elseif {$side eq ""} {
      fail "pin $name on $layer at {$x1 $y1 $x2 $y2} touches no edge"
    } else {
      dict incr edges $side
    }
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      fail "pin $name on $layer at {$x1 $y1 $x2 $y2} lies in the keep-out"
    }
  }
  if {$use ni {POWER GROUND}} {
    incr signals
  }
}
dict for {name pin} $abstract {
  if {![dict exists $database $name]} {
    fail "pin $name of txs.lef is not in the database"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $database $supply] || [lsort -unique [lmap shape [lindex [dict get $database $supply] 2] {lindex $shape 0}]] ne {M8 M9}} {
    fail "supply pin $supply is not on M8 and M9"
  }
}

# Obstructions: M1 to M7 over the whole block, M8 and M9 over the keep-out but not over the supply pins
set covered {}
set keepout_covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    lappend keepout_covered $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fail "$layer is not obstructed over the whole block in txs.lef"
  }
}
foreach layer {M8 M9} {
  if {$layer in $covered} {
    fail "$layer is obstructed over the whole block in txs.lef, over the supply pins"
  }
  if {$layer ni $keepout_covered} {
    fail "the keep-out is not obstructed on $layer in txs.lef"
  }
}
puts [format "views check: txs.lef against %s, %.3f x %.3f um, %d signal pins with their shapes and edges (%s), VDD and VSS on M8 and M9, M1 to M7 obstructed, the keep-out {%s} obstructed on M8 and M9 and free of pins" \
  $::env(ODB) [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $signals \
  [join [lmap {side count} $edges {format "%s %d" $side $count}] ", "] [lmap value $keepout {expr {double($value) / $dbu}}]]
