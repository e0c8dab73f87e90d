# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set payload {}
set endpoint {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend payload $inst }
    fakeram7_128x64 { lappend endpoint $inst }
  }
}
if {[llength $payload] != 8 || [llength $endpoint] != 2} {
  error "Macros: found [llength $payload] payload and [llength $endpoint] endpoint SRAMs, expected 8 and 2"
}

# Payload SRAMs: one column per port, port 0 westmost, flush with the north edge. The async SRAM is
# mirrored so that its pins, on one side edge, face the periodic SRAM's across the channel that
# holds their capture and write registers. Neighbouring columns stand back to back.
set channel 20.0
set ram_width [expr {double([[[lindex $payload 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $payload 0] getMaster] getHeight]) / $dbu}]
set column [expr {2 * $ram_width + $channel}]

# Any width beyond a 40 um west strip goes into gaps between the columns once it reaches 14 um each.
set gap [expr {($core_right - $core_left - 4 * $column - 40.0) / 3}]
if {$gap < 14.0} {
  set gap 0.0
}
set y [expr {$core_top - $ram_height}]
foreach inst $payload {
  if {![regexp {port([0-3])_(async|periodic)_ram} [$inst getName] -> port kind]} {
    error "Macros: [$inst getName] is no port's payload SRAM"
  }
  set column_left [expr {$core_right - (4 - $port) * $column - (3 - $port) * $gap}]
  if {$kind eq "async"} {
    place_macro -macro_name [$inst getName] -location [list $column_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$column_left + $ram_width + $channel}] $y] -orientation R0
  }
}

# Endpoint SRAMs: stacked in the south-west corner of the west strip, mirrored so that their pins
# face the strip's logic rather than the west edge. The upper one's rd_out[0] pin lies 48 nm above
# its bottom edge, and a wire leaving it broke M4 spacing to the lower one's obstruction when they
# abutted, so they stand two halos apart.
set y $core_bottom
set stack_gap [expr {2.0 * $::env(MACRO_HALO)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $endpoint] {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $stack_gap}]
}

# Halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [concat $payload $endpoint] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
