# Setup and hold slack at named registers, per mode and corner

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

if {![info exists ::env(CHECK_SESSION)]} {
  run_sessions [file normalize [info script]] "endpoint slack (ps)" {mode corner check endpoint slack from}
}

if {[catch {lassign [load_session] mode corner} message]} {
  puts "error $message"
  exit 1
}

# Input reference
# On a database with its trees, every input delay on a clock that reaches
# registers must count from the register that the SDC chose near the clock's
# mean arrival, as in the sign-off. One that counts from the clock's edge at
# the port reads a whole insertion delay early for hold, so it fails the
# session. A forwarded clock reaches no register, and its inputs count from
# its port.
set failed 0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "note input reference $clock: $pin"
  }
  set written [file join [pwd] endpoint_[pid].sdc]
  write_sdc -no_timestamp $written
  set channel [open $written r]
  set edge_ports {}
  set clocked [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]
        || [string first -reference_pin $line] >= 0} continue
    if {![dict exists $clocked $clock]} {
      dict set clocked $clock [llength [all_registers -clock [get_clocks $clock] -clock_pins]]
    }
    if {[dict get $clocked $clock]} {
      lappend edge_ports $port
    }
  }
  close $channel
  file delete $written
  set edge_ports [lsort -unique $edge_ports]
  if {[llength $edge_ports]} {
    puts "error input delay from the clock edge, not the mean arrival, on [llength $edge_ports] ports: [lrange $edge_ports 0 9]"
    set failed 1
  }
} else {
  puts "note no clock trees, so input delays count from the clock edge"
}

# Endpoints
# ENDPOINTS lists instance patterns; each register's D pin is reported. A
# pattern that matches no register fails the session.
foreach pattern $::env(ENDPOINTS) {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"]
  if {[llength $pins] == 0} {
    puts "error no register D pin matches $pattern"
    set failed 1
    continue
  }
  foreach pin $pins {
    foreach check {setup hold} delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      if {$path eq ""} {
        puts "error no $check path ends at [get_full_name $pin]"
        set failed 1
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      puts [format "| %s | %s | %s | %s | %.1f | %s" $mode $corner $check [get_full_name $pin] [get_property $path slack] $start]
    }
  }
}

if {$failed} {
  exit 1
}
puts "session done"
