# One corner of the built design for the clock tree and lane window reports
# (ODB, CORNER slow, typical or fast, WORK and optionally MODE from the environment; the caller names itself
# in ::check)

proc fail {message} {
  puts "$::check: FAIL: $message"
  exit 1
}

foreach name {ODB CORNER WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
if {![file exists $::env(ODB)]} {
  fail "$::env(ODB) is missing"
}
if {![dict exists {slow SS typical TT fast FF} $::env(CORNER)]} {
  fail "corner $::env(CORNER) is not slow, typical or fast"
}
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
file mkdir $::env(WORK)

# The flow's Liberty of the corner, every threshold voltage, and the macros' typical views
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $group $vt $corner in $library"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeram7_128x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]

# Before the tree is built, the clock ports drive clock pins directly.
foreach clock {core_clk pipe_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      fail "no clock tree in $::env(ODB): $clock drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName]) directly"
    }
  }
}

# The functional constraints unless MODE names another
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
if {![file exists constraints/txs_$mode.sdc]} {
  fail "no constraints for mode $mode"
}
set ::clock_tree_built 1
read_sdc constraints/txs_$mode.sdc

# Extracted parasitics once the design is routed, global-route estimates after global routing, and
# placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  # A caller that times several modes of one database sets REUSE_SPEF, and the extraction of an
  # earlier session is read again when it is newer than the database.
  set spef $::env(WORK)/txs_$::env(CORNER).spef
  if {!([info exists ::env(REUSE_SPEF)] && [file exists $spef] && [file mtime $spef] > [file mtime $::env(ODB)])} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set parasitics extracted
} elseif {[grt::have_routes]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global-route"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}
puts "Mode $mode, corner $corner, $parasitics parasitics, $::env(ODB)"
