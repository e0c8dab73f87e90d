# SLVT share of the standard cells, fill, taps and decap left out

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "vt_share: FAIL: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}
if {[llength $unknown]} {
  puts "vt_share: FAIL: cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "vt_share: FAIL: no standard cells in $::env(ODB)"
  exit 1
}

foreach {flavor label} {R RVT L LVT SL SLVT} {
  puts [format "%-5s %7d  %5.1f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts [format "cells %7d" $total]
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 28.0} {
  puts [format "vt_share: FAIL: SLVT %.1f%% of cells, over 28%%" $share]
  exit 1
}
puts [format "vt_share: PASS (SLVT %.1f%%, at most 28%%)" $share]
