# Setup and hold slack at named registers, per mode and corner

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

if {![info exists ::env(CHECK_SESSION)]} {
  run_sessions [file normalize [info script]] "endpoint slack (ps)" {mode corner check endpoint slack}
}

if {[catch {lassign [load_session] mode corner} message]} {
  puts "error $message"
  exit 1
}

# Endpoints
# ENDPOINTS lists instance patterns; each register's D pin is reported. A
# pattern that matches no register fails the session.
set failed 0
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
      puts [format "| %s | %s | %s | %s | %.1f" $mode $corner $check [get_full_name $pin] [get_property $path slack]]
    }
  }
}

if {$failed} {
  exit 1
}
puts "session done"
