# After the clock tree

source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Each SRAM joins the tree one level above the leaf that clocks its read-data capture registers,
# through a buffer of the leaf's own size beside its clock pin, so that it is clocked together with
# those registers. The net it hangs on must lead back to its old net without a clock gate.
set index 0
foreach {name original} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]

  set leaf [capture_leaf $sram]
  if {$leaf eq "NULL"} {
    error "no capture register behind $name"
  }
  set parent [branch_point $leaf]
  set roots [lmap {net gated} [clock_path_to_root $parent] {set net}]
  if {[[lindex $roots end] getName] ne $original} {
    error "$name: [$parent getName] does not lead back to $original"
  }

  set leaf_driver [net_driver $leaf]
  set buffer_cell BUFx12_ASAP7_75t_L
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set buffer_cell [[$leaf_driver getMaster] getName]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch

  # Beside the clock pin, outside the macro and its halo
  set pin_box [$clock_pin getBBox]
  set macro_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3 * $dbu - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clocked from %s through %s (%s), leaf %s" $name [$parent getName] \
    [$buffer getName] $buffer_cell [$leaf getName]]
  incr index
}
global_connect

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TXS_SDC_FILE)

estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform bars everywhere. Scan paths between
# flops on differently gated branches need 60 to 100 ps at FF, which took up to eight buffers each
# and ran into the repair's buffer limit with 3,000 endpoints left.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
check_placement -verbose

set ::stage_report_name 4_cts
source $::env(FLOW_SCRIPTS)/stage_report.tcl
