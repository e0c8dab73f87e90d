# Before the clock tree

# Clock wires run on M5 and above, whose resistance is well under the platform's estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well apart from
# the registers that capture their read data. They leave their nets here and join the tree again
# afterwards, each through its own buffer (cts_finish.tcl).
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "Detached the clock pins of [expr {[llength $::sram_clock_nets] / 2}] SRAMs"
if {[llength $::sram_clock_nets] != 20} {
  error "expected 10 SRAMs, found [expr {[llength $::sram_clock_nets] / 2}]"
}

# core_clk's tree is built here, and the tree builder is left the other clocks
source $::env(FLOW_SCRIPTS)/core_clock_tree.tcl
