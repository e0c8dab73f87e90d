# After the clock tree

source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan chains, stitched again now that each flop's leaf is known: the same stripes, with the flops
# of each leaf net in turn (flow/scan.tcl). The report of the chains is written anew.
set ::scan_procs_only 1
source $::env(FLOW_SCRIPTS)/scan.tcl
unset ::scan_procs_only
unstitch_scan_chains $block
set ::scan_hops 0
stitch_scan_chains $block $chain_domains $::env(REPORTS_DIR)/scan_chains.rpt leaf

# SRAM clock pins
# Each SRAM hangs on the first ungated net above the leaf that clocks its read-data capture
# registers, through as many buffers as there are stages between that net and the registers, so
# that it is clocked together with them. The last buffer stands beside its clock pin.
set index 0
foreach {name original} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]

  set leaf [capture_leaf $sram]
  if {$leaf eq "NULL"} {
    error "no capture register behind $name"
  }
  set path [clock_path_to_root $leaf]
  if {[[lindex $path end-1] getName] ne $original} {
    error "$name: [$leaf getName] does not lead back to $original"
  }
  set stages 0
  foreach {parent gated} [lrange $path 2 end] {
    incr stages
    if {!$gated} {
      break
    }
  }

  # From the branch's driver to the pin, outside the macro and its halo
  set pin_box [$clock_pin getBBox]
  set macro_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set end_x [expr {[$macro_box xMin] - 5 * $dbu}]
  } else {
    set end_x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  set start [[net_driver $parent] getBBox]
  set master [[ord::get_db] findMaster $::tree_cell]
  set net $parent
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_${index}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clock_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round([$start xMin] + ($end_x - [$start xMin]) * $fraction)}] \
      [expr {round([$start yMin] + ($pin_y - [$start yMin]) * $fraction)}]
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
  puts [format "%s: clocked from %s through %d buffers, leaf %s" $name [$parent getName] $stages [$leaf getName]]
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
