# Read-back of the timing views at one corner in OpenSTA (CORNER slow or fast, VIEWS from the environment)

proc fail {message} {
  puts "views check: FAIL: $message"
  exit 1
}

set views build/views
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
  set views $::env(VIEWS)
}
if {![info exists ::env(CORNER)] || ![dict exists {slow SS fast FF} $::env(CORNER)]} {
  fail "CORNER must be slow or fast"
}
set corner $::env(CORNER)
foreach file [list $views/txs.v $views/txs_$corner.lib $views/txs_$corner.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Netlist on the kit's Liberty of the corner
suppress_msg 1212
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $group $vt $process in $library"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeram7_128x64.lib
read_verilog $views/txs.v
if {![link_design txs]} {
  fail "$views/txs.v does not link"
}
set instances [llength [get_cells *]]
set nets [llength [get_nets *]]

# Parasitics on every driver that has a load. Unused inputs such as pe_req_data[127:96] have none.
read_spef $views/txs_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> unannotated unannotated_list partial partial_list]} {
  fail "no parasitic annotation report: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers partly annotated in $views/txs_$corner.spef, the first [lindex $partial_list 0]"
}
set missing {}
foreach name $unannotated_list {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $net] != 1} {
      fail "no net for port $name"
    }
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] == 0} {
      continue
    }
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend missing $name
  }
}
if {[llength $unannotated_list] != $unannotated} {
  fail "the list of $unannotated unannotated drivers has [llength $unannotated_list] names"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads have no parasitics in $views/txs_$corner.spef, the first [lindex $missing 0]"
}

# The model's pins against the netlist's ports
set ports {}
foreach port [all_inputs] {
  dict set ports [get_full_name $port] input
}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] output
}
read_liberty $views/txs_$corner.lib
set cell [get_lib_cells txs_$corner/txs]
if {[llength $cell] != 1} {
  fail "no cell txs in library txs_$corner"
}
set pins {}
set supplies {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } elseif {[$port is_pwr_gnd]} {
    dict set supplies [get_name $port] [sta::liberty_port_direction $port]
  } else {
    dict set pins [get_name $port] [sta::liberty_port_direction $port]
  }
}
$iterator finish
if {$supplies ne {VSS ground VDD power} && $supplies ne {VDD power VSS ground}} {
  fail "txs_$corner.lib has the supply pins {$supplies}, not VDD and VSS"
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    fail "port $name of the netlist is missing in txs_$corner.lib"
  }
  if {[dict get $pins $name] ne [dict get $ports $name]} {
    fail "port $name is [dict get $ports $name] in the netlist and [dict get $pins $name] in txs_$corner.lib"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    fail "pin $name of txs_$corner.lib is not a port of the netlist"
  }
}

set arcs [llength [$cell timing_arc_sets]]
if {$arcs == 0} {
  fail "txs_$corner.lib has no timing arcs"
}
puts [format "views check: %s corner, %d instances, %d nets, %d unloaded drivers without parasitics, %d pins and %d timing arc sets in txs_%s.lib" \
  $corner $instances $nets $unannotated [dict size $pins] $arcs $corner]
