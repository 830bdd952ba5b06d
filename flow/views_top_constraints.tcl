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
# shrinks by the early arrival (-max) or the late one (-min). The flat block
# credits the clock path that the launching register shares with the
# reference pin, which the top cannot, so outputs come out some tens of ps
# pessimistic at the top rather than optimistic.
set reference_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set moved {}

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
  return "$command [format %.4f [expr {$delay + $sign * $arrival}]] $before $after"
}

# Reset bounds
# A max delay with -ignore_clock_latency from a port bounds the path to the
# first synchronizer stage, but the model's setup arc for the port takes off
# the clock latency inside the block, from its clock pin to that register.
# Each such port gets a bound of its own, less that early latency at this
# corner. The latency inside the block starts after the clock port's driving
# cell, which the top applies itself.
set roots {}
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
    set driver ""
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $root_port]]] {
      if {[get_property $load direction] eq "input"} {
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
close $output

dict for {key arrival} $moved {
  lassign $key clock limit command pin
  puts "top constraints: $clock $command, $limit, moved by [format %.1f $arrival] ps, the arrival at $pin"
}
if {![dict size $moved]} {
  puts "top constraints: no budget counts from a reference pin"
}
dict for {port bound} $reset_bounds {
  lassign $bound latency unclocked
  puts "top constraints: max delay from $port less [format %.1f $latency] ps of clock latency inside the block[expr {$unclocked ? ", $unclocked unclocked ends not in the model" : ""}]"
}
