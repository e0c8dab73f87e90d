# Kit Liberty of one corner for the sessions of the views

# The kit's clock gates make their falling CLK to GCLK arc conditional on (ENA) + (!ENA * SE). Where
# case analysis holds a gate open, OpenSTA takes the condition as a mode and drops the gate's default
# arc, so no rising edge would pass the open gates in shift mode. The condition is taken off in a copy,
# as sign-off does.
proc read_corner_liberty {corner folder} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $folder
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
      if {[llength $found] != 1} {
        fail "no single Liberty file for $group $vt $corner in $library"
      }
      set path [lindex $found 0]
      if {$group eq "SEQ"} {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
          fail "no clock gate condition to take off in $path"
        }
        # Sessions of one corner run side by side, so the copy is renamed into place whole
        set path $folder/[file tail $path]
        set file [open $path.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $path.[pid] $path
      }
      read_liberty $path
    }
  }
  read_liberty $library/fakeram_256x128.lib
  read_liberty $library/fakeram7_128x64.lib
}
