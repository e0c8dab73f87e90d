# Instances, connections and ports of the database, one a line, for the netlist check (ODB and OUT from the environment)

proc fail {message} {
  puts "views check: FAIL: $message"
  exit 1
}

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
if {![file exists $::env(ODB)]} {
  fail "$::env(ODB) is missing"
}
read_db $::env(ODB)
set block [ord::get_db_block]

set file [open $::env(OUT) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[[$bterm getNet] getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $file "instance\t[$inst getName]\t[$master getName]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $file "pin\t[$inst getName]\t[$mterm getName]\t[string tolower [$mterm getIoType]]\t[$net getName]"
    }
  }
}
close $file
puts "views check: [llength [$block getInsts]] instances of $::env(ODB) written to $::env(OUT)"
