# Resolved constraints of one mode for a top that holds the timing model, at the one corner in CORNERS

source [file join [file dirname [file normalize [info script]]] views_session.tcl]

# The resolved constraints name the reference pins that the slow corner chose,
# so every corner moves the budgets of the same registers.
read_sdc $::env(VIEW_SDC)

# Port budgets from the clock port
# A budget with a reference pin counts from that register's clock arrival,
# which the timing model does not show at its ports. Each such budget is moved
# by the pin's arrival at this corner, and then counts from the clock at the
# port, as the top sees it. An input delay grows by the late arrival (-max) or
# the early one (-min). An output delay is taken from the capturing edge, so it
# shrinks by the early arrival (-max) or the late one (-min).
#
# The flat block also credits the clock path that an output's launching
# register shares with the reference pin (the clock reconvergence pessimism),
# which the top cannot see inside the model. Each output keeps that credit of
# its own, read as the change of its slack when the credit is turned off.
set credits {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    dict set credits [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
}
set sta_crpr_enabled 0
dict for {name slacks} $credits {
  set port [get_ports $name]
  set credit {}
  foreach slack $slacks limit {max min} {
    set without [get_property $port slack_$limit]
    lappend credit [expr {$slack eq "" || abs($slack) > 1e20 ? 0.0 : $slack - $without}]
  }
  dict set credits $name $credit
}
set sta_crpr_enabled 1

set reference_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set moved {}
set credited {}

proc moved_budget {line} {
  if {![regexp -- $::reference_pattern $line -> command delay before pin after]} {
    if {[string match "*-reference_pin*" $line]} {
      error "cannot read the reference pin of '$line'"
    }
    return $line
  }
  if {![regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock]} {
    error "no clock in '$line'"
  }
  if {[get_property [get_clocks $clock] is_generated]} {
    error "reference pin $pin of the generated clock $clock is not handled"
  }
  set limit [expr {[string match "* -max *" " $before "] ? "max" : [string match "* -min *" " $before "] ? "min" : ""}]
  if {$limit eq ""} {
    error "'$line' sets -max and -min at once, which take different arrivals"
  }
  set edge [expr {[string match "*-clock_fall*" $before] ? "fall" : "rise"}]
  set timing $limit
  if {$command eq "set_output_delay"} {
    set timing [expr {$limit eq "max" ? "min" : "max"}]
  }
  set arrival [get_property [get_pins $pin] arrival_${timing}_$edge]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    error "no $timing $edge arrival at the reference pin $pin"
  }
  dict set ::moved "$clock $limit [string range $command 4 end] $pin" $arrival
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set credit 0.0
  if {$command eq "set_output_delay"} {
    if {![regexp -- {^\[get_ports \{([^\}]*)\}\]$} $after -> port] || ![dict exists $::credits $port]} {
      error "cannot read the output port of '$line'"
    }
    lassign [dict get $::credits $port] credit_max credit_min
    set credit [expr {$limit eq "max" ? -$credit_max : $credit_min}]
    dict lappend ::credited "$clock $limit" [expr {abs($credit)}]
  }
  return "$command [format %.4f [expr {$delay + $sign * $arrival + $credit}]] $before $after"
}

# Reset bounds
# A max delay with -ignore_clock_latency from a port bounds the path to the
# first synchronizer stage, but the model's setup arc for the port takes off
# the clock latency inside the block, from its clock pin to that register.
# Each such port gets a bound of its own, less that early latency at this
# corner. The latency inside the block starts after the clock port's driving
# cell, which the top applies itself.
set roots {}
set muxes {}
set forwarded {}
set reset_bounds {}

proc root_clock {clock} {
  if {![dict exists $::roots $clock]} {
    error "clock $clock has no root clock port in $::env(VIEW_SDC)"
  }
  return [dict get $::roots $clock]
}

proc inner_latency {port} {
  set latency ""
  set unclocked 0
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq ""} {
      incr unclocked
      continue
    }
    lassign [root_clock [get_name [get_property $path endpoint_clock]]] root root_port
    # Every divided clock rises on a root clock edge, so the arrival within
    # the root's period is the latency.
    set period [get_property [get_clocks $root] period]
    set arrival [expr {fmod([get_property $clock_pin arrival_min_rise], $period)}]
    if {$arrival > $period / 2} {
      error "clock arrival $arrival at [get_full_name $clock_pin] is over half the period of $root"
    }
    # The model's arcs of a divided clock count from its mux output
    set clock [get_name [get_property $path endpoint_clock]]
    set driver ""
    if {[dict exists $::muxes $clock]} {
      set driver [expr {fmod([get_property [get_pins [dict get $::muxes $clock]] arrival_min_rise], $period)}]
    }
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $root_port]]] {
      if {$driver eq "" && [get_property $load direction] eq "input"} {
        set value [get_property $load arrival_min_rise]
        set driver [expr {$driver eq "" ? $value : min($driver, $value)}]
      }
    }
    if {$driver eq ""} {
      error "the clock port $root_port drives no pin"
    }
    set inside [expr {$arrival - $driver}]
    set latency [expr {$latency eq "" ? $inside : max($latency, $inside)}]
  }
  if {$latency eq ""} {
    error "max delay from $port reaches no register"
  }
  return [list $latency $unclocked]
}

proc reset_bound {command} {
  if {![regexp -- {^set_max_delay -ignore_clock_latency -from (.*) (-?[0-9.]+)$} $command -> from limit]
      || [regexp -- {-to |-through |get_pins|get_clocks|get_cells} $from]} {
    return ""
  }
  set lines {}
  foreach port [regexp -all -inline -- {get_ports \{[^\}]*\}} $from] {
    set port [string range $port 11 end-1]
    lassign [inner_latency $port] latency unclocked
    dict set ::reset_bounds $port [list $latency $unclocked]
    lappend lines "set_max_delay -ignore_clock_latency -from \[get_ports {$port}\] [format %.4f [expr {$limit - $latency}]]"
  }
  return [join $lines \n]
}

# Commands, with continued lines joined
set input [open $::env(VIEW_SDC)]
set text [read $input]
close $input
set commands {}
set pending ""
foreach line [split $text \n] {
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1]
    continue
  }
  lappend commands [regsub -all {\s+} [string trim "$pending$line"] " "]
  set pending ""
}

foreach command $commands {
  if {[regexp -- {^create_clock -name (\S+) .*\[get_ports \{([^\}]*)\}\]$} $command -> clock port]} {
    dict set roots $clock [list $clock $port]
  } elseif {[regexp -- {^create_generated_clock -name (\S+) (.*)$} $command -> clock rest]} {
    if {[regexp -- {-master_clock \[get_clocks \{([^\}]*)\}\]} $rest -> master]} {
      dict set roots $clock [root_clock $master]
      if {[regexp -- {-source \[get_pins \{([^\}]*)\}\] .*\[get_ports \{([^\}]*)\}\]$} $rest -> mux port]} {
        dict set muxes $master $mux
        dict set forwarded $clock $master
      }
    } elseif {[regexp -- {-source \[get_ports \{([^\}]*)\}\]} $rest -> source]} {
      foreach {name root} $roots {
        if {[lindex $root 1] eq $source} {
          dict set roots $clock $root
        }
      }
    }
  }
}

set output [open $::env(VIEW_TOP_SDC) w]
puts $output "# [file tail $::env(VIEW_SDC)] for a top that holds the block's timing model, $corner corner"
foreach command $commands {
  set bounds [reset_bound $command]
  if {$bounds eq "" && [string match "set_max_delay*-ignore_clock_latency*get_ports*" $command]} {
    error "cannot bound the ports of '$command' for the model"
  }
  puts $output [expr {$bounds ne "" ? $bounds : [moved_budget $command]}]
}

# Forwarded clocks of the divided clocks
# The model's DRAM and fabric arcs start at the root clock's rising edge, but
# the registers behind them are clocked by a divided clock, which rises on
# every second (clk_mem) or fourth (clk_fab) root edge only, the one on which
# its forwarded clock rises. A launch and its capture are therefore one
# divided period apart, and hold is checked at the same edge, as in the
# block. The phase follows from the dividers, and the testbench checks the
# divided and forwarded clock edges at the ports in every run. The capture
# inside the model is seen on the root clock, so it takes the divided clock's
# uncertainty from the forwarded clock.
proc ports_of {names} {
  set groups {}
  foreach name $names {
    dict lappend groups [regsub {\[\d+\]$} $name {}] $name
  }
  set items {}
  dict for {base bits} $groups {
    if {[llength $bits] > 1 && [llength [get_ports -quiet "$base\[*\]"]] == [llength $bits]} {
      lappend items "$base\[*\]"
    } else {
      lappend items {*}$bits
    }
  }
  return "\[get_ports {[join [lsort $items]]}\]"
}

proc uncertainty {clock kind} {
  foreach command $::commands {
    if {[regexp -- "^set_clock_uncertainty -$kind (\\S+) $clock\$" $command -> value]} {
      return $value
    }
  }
  error "no $kind uncertainty of $clock in $::env(VIEW_SDC)"
}

dict for {clock master} $forwarded {
  lassign [root_clock $master] root
  set ratio [expr {round([get_property [get_clocks $master] period] / [get_property [get_clocks $root] period])}]
  set outputs {}
  set inputs {}
  set pattern [format {^set_(input|output)_delay .*-clock \[get_clocks \{%s\}\] -max .*\[get_ports \{([^\}]*)\}\]$} $clock]
  foreach command $commands {
    if {[regexp -- $pattern $command -> direction port]} {
      lappend ${direction}s $port
    }
  }
  puts $output "# $clock: $master, $ratio root periods"
  if {[llength $outputs]} {
    set group [ports_of $outputs]
    puts $output "set_multicycle_path $ratio -setup -start -from \[get_clocks {$root}\] -to $group"
    puts $output "set_multicycle_path [expr {$ratio - 1}] -hold -start -from \[get_clocks {$root}\] -to $group"
  }
  if {[llength $inputs]} {
    set group [ports_of $inputs]
    puts $output "set_multicycle_path $ratio -setup -end -from $group -to \[get_clocks {$root}\]"
    puts $output "set_multicycle_path [expr {$ratio - 1}] -hold -end -from $group -to \[get_clocks {$root}\]"
    foreach kind {setup hold} {
      puts $output "set_clock_uncertainty -$kind [uncertainty $master $kind] -from \[get_clocks {$clock}\] -to \[get_clocks {$root}\]"
    }
  }
  puts "top constraints: $clock is $master forwarded, [llength $outputs] outputs and [llength $inputs] inputs take $ratio root periods"
}
close $output

dict for {key arrival} $moved {
  lassign $key clock limit command pin
  puts "top constraints: $clock $command, $limit, moved by [format %.1f $arrival] ps, the arrival at $pin"
}
if {![dict size $moved]} {
  puts "top constraints: no budget counts from a reference pin"
}
dict for {key values} $credited {
  lassign $key clock limit
  puts "top constraints: $clock outputs, $limit, [llength $values] keep a credit of [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps"
}
dict for {port bound} $reset_bounds {
  lassign $bound latency unclocked
  puts "top constraints: max delay from $port less [format %.1f $latency] ps of clock latency inside the block[expr {$unclocked ? ", $unclocked unclocked ends not in the model" : ""}]"
}
