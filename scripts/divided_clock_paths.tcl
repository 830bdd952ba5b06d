# Divided clock paths: clock arrival at the divided sinks and the token return into clk_lnk

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

if {![info exists ::env(CHECK_SESSION)]} {
  run_sessions [info script] "divided clock paths" {mode corner report}
}

lassign [load_session] mode corner
set failures 0
set report_dir $::env(PATH_REPORT_DIR)
file mkdir $report_dir

# The launch or capture clock path of each report must pass the divider flop
# and its test mux, or the divided clock does not start where the silicon does.
proc expect_divider {text name what} {
  upvar failures failures mode mode corner corner
  foreach pin [list "u_clkgen.${name}_div" "u_clkgen.u_${name}_mux.u_mux/Y"] {
    if {[string first $pin $text] < 0} {
      puts "error $what: no $pin in the clock path"
      incr failures
      return
    }
  }
  puts "| $mode | $corner | $what: clock path through u_clkgen.${name}_div and its mux"
}

# Latest and earliest clock arrival at one sink of each divided clock
foreach name {mem fab} {
  set clock clk_$name
  foreach delay {max min} {
    set file [file join $report_dir ${mode}_${corner}_${clock}_$delay.rpt]
    with_output_to_variable text [list report_checks -path_delay $delay -to [get_clocks $clock] \
      -group_path_count 1 -format full_clock_expanded -digits 1]
    set out [open $file w]
    puts $out $text
    close $out
    if {[string first "Startpoint" $text] < 0} {
      puts "error no $delay path into $clock"
      incr failures
      continue
    }
    expect_divider $text $name "worst $delay path into $clock"
  }
}

# Token return into clk_lnk, at the worst setup and hold path from each divided clock
# The paths start at the divided registers' clock pins. A path from the clock
# source itself, the divider flop's output as scan data, is no token return.
foreach name {mem fab} {
  set clock clk_$name
  set launch [all_registers -clock $clock -clock_pins]
  if {![llength $launch]} {
    puts "error no register clocked by $clock"
    incr failures
    continue
  }
  foreach delay {max min} {
    set file [file join $report_dir ${mode}_${corner}_${clock}_to_clk_lnk_$delay.rpt]
    with_output_to_variable text [list report_checks -path_delay $delay -from $launch \
      -to [get_clocks clk_lnk] -group_path_count 1 -format full_clock_expanded -digits 1]
    set out [open $file w]
    puts $out $text
    close $out
    if {[string first "Startpoint" $text] < 0} {
      puts "error no $delay path from $clock to clk_lnk"
      incr failures
      continue
    }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    expect_divider $text $name "$clock to clk_lnk $delay, slack $slack ps"
  }
}

puts "session done"
exit [expr {$failures ? 1 : 0}]
