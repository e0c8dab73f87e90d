# What sizing and SLVT reach on the speed grade's placed trial: setup repair at the slow corner with
# ideal clocks, then the trial's classes again

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The flow's repair settings after the tree: buffers and sizing, SLVT allowed, no pin swaps across
# the scan stitch
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]
repair_timing -setup -setup_margin 0 -max_utilization 70 -verbose

# Threshold voltage share and size after repair
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Trial repair: %d standard cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

set ::trial_loaded 1
source [file dirname [info script]]/trial_report.tcl
