# Read-back of the netlist in yosys on the kit's slow Liberty, every cell resolved (VIEWS from the environment)
yosys -import

set views build/views
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
  set views $::env(VIEWS)
}

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      error "views check: FAIL: no single Liberty file for $group $vt SS in $library"
    }
    read_liberty -lib [lindex $found 0]
  }
}
read_liberty -lib $library/fakeram_256x128.lib
read_liberty -lib $library/fakeram7_128x64.lib

read_verilog $views/txs.v
hierarchy -check -top txs
set stat [tee -q -s result.string stat -json]
if {![regexp {"design": \{[^\}]*"num_cells":\s+([0-9]+)} $stat -> cells] || $cells == 0} {
  error "views check: FAIL: no cells in $views/txs.v"
}
foreach {-> type count} [regexp -all -inline {"((?:TAPCELL|FILLER|DECAP)[^"]*)":\s+(\d+)} $stat] {
  error "views check: FAIL: $count physical-only cells $type in $views/txs.v"
}
puts "views check: txs.v read by yosys, $cells cells"
