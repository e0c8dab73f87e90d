# Lane pin window at one corner: data arrival at each lane pin against the falling edge of the
# lane's forwarded clock at its own pin. The data may lag that edge by 154 ps and lead it by 240 ps.

set ::check lane_window
source [file dirname [info script]]/timing_session.tcl

# The window already allows for the clock uncertainty. OCV is left to sign-off's timing check.
unset_timing_derate
sta::find_timing_cmd 1

proc arrival {port edge min_max} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  if {$path eq "NULL"} {
    fail "no arrival at $port"
  }
  return [expr {[$path arrival] * 1e12}]
}

# t is how far the data lags the falling edge, negative where it leads. The clock's latency is
# shown from the falling edge of pipe_clk.
set fall_time [expr {[lindex [[get_clocks pipe_clk] waveform] 1] * 1e12}]
set failures 0
puts [format "%-5s %-6s %14s %9s %9s  %s" lane corner "clock latency" "least t" "most t" "pins"]
foreach lane {0 1 2 3} {
  set clock_early [arrival pipe${lane}_tx_clk fall min]
  set clock_late [arrival pipe${lane}_tx_clk fall max]

  set pins [get_ports "pipe${lane}_tx_data* pipe${lane}_tx_sync_header* pipe${lane}_tx_start_block"]
  if {[llength $pins] != 38} {
    fail "lane $lane has [llength $pins] data pins, not 38"
  }

  # The latest data against the earliest clock, and the earliest data against the latest clock
  set most -1e9
  set least 1e9
  foreach pin $pins {
    set port [get_full_name $pin]
    foreach edge {rise fall} {
      set late [expr {[arrival $port $edge max] - $clock_early}]
      set early [expr {[arrival $port $edge min] - $clock_late}]
      if {$late > $most} {
        set most $late
        set most_pin $port
      }
      if {$early < $least} {
        set least $early
        set least_pin $port
      }
    }
  }

  set latency [format "%.1f-%.1f" [expr {$clock_early - $fall_time}] [expr {$clock_late - $fall_time}]]
  puts [format "%-5d %-6s %14s %9.1f %9.1f  %s, %s" $lane $corner $latency $least $most $least_pin $most_pin]
  if {$most > 154.0} {
    puts [format "FAIL  lane %d data lags the falling edge by %.1f ps at %s, over 154 ps" $lane $most $most_pin]
    incr failures
  }
  if {$least < -240.0} {
    puts [format "FAIL  lane %d data leads the falling edge by %.1f ps at %s, over 240 ps" $lane [expr {-$least}] $least_pin]
    incr failures
  }
}

if {$failures} {
  fail "$failures window edges missed at $corner"
}
puts "$::check: PASS at $corner"
