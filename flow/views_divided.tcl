# Clock arrivals behind the divided-clock muxes, for the timing model's DRAM and fabric arcs, at the one corner in CORNERS

source [file join [file dirname [file normalize [info script]]] views_session.tcl]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Forwarded clocks
# Each is a generated clock on an output port whose source is the test mux
# output of a divided clock. That mux output is where the divided clock's tree
# and the forwarded clock part, so it is the common point of both paths.
set forwarded {}
set input [open $::env(VIEW_RESOLVED_SDC)]
foreach line [split [read $input] \n] {
  if {[regexp -- {^create_generated_clock -name (\S+) -source \[get_pins \{([^\}]*)\}\] -master_clock \[get_clocks \{([^\}]*)\}\] .*\[get_ports \{([^\}]*)\}\]$} \
         $line -> name mux master port]} {
    dict set forwarded $master [list $name $mux $port]
  }
}
close $input
if {![dict size $forwarded]} {
  error "no forwarded clock of a divided clock in $::env(VIEW_RESOLVED_SDC)"
}

set root_port [get_ports $::env(VIEW_ROOT_PORT)]
set root_period [get_property [get_clocks $::env(VIEW_ROOT_CLOCK)] period]

# Arrival within the root clock's period
# Every divided clock edge follows a rising root edge, so the arrival past
# that edge is the latency. At the mux it must be well within the period; at
# a port under the heaviest load it may come later.
proc latency {object property {limit 0.5}} {
  set value [get_property $object $property]
  if {$value eq "" || abs($value) > 1e20} {
    error "no $property at [get_full_name $object]"
  }
  set value [expr {fmod($value, $::root_period)}]
  if {$value > $limit * $::root_period} {
    error "$property [format %.1f $value] at [get_full_name $object] is over $limit of the root period"
  }
  return $value
}

# Port domains
# Each data port is listed with the divided clock that launches or captures it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set domains {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "output"} {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set side startpoint_clock
  } else {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1]
    set side endpoint_clock
  }
  foreach path $paths {
    set clock [get_property $path $side]
    if {$clock ne "" && [dict exists $forwarded [get_name $clock]]} {
      dict set domains $name [get_name $clock]
    }
  }
}

# Slews and loads
set slews {0 5 10 20 40 80 160 240 320}
set loads {1 4 16 46.08 92.16 184.32}

proc json_list {values} {
  return "\[[join [lmap value $values {format %.3f $value}] ,]\]"
}

# Arrivals
# The top applies the block's derates to the model's arcs, but the block's
# early and late arrivals differ by more than the derates, since early slews
# are faster too. So both are taken here, and the model gets early and late
# arcs of its own. The forwarded clocks are taken out, so that the divided
# clocks reach the ports.
dict for {master entry} $forwarded {
  delete_generated_clock [get_clocks [lindex $entry 0]]
}
set arrivals {}
foreach slew $slews {
  set_input_transition $slew $root_port
  foreach load $loads {
    dict for {master entry} $forwarded {
      set_load $load [get_ports [lindex $entry 2]]
    }
    dict for {master entry} $forwarded {
      set port [get_ports [lindex $entry 2]]
      foreach edge {rise fall} {
        foreach limit {min max} {
          dict lappend arrivals $master,port_${limit}_$edge [latency $port arrival_${limit}_$edge 0.9]
          dict lappend arrivals $master,port_slew_${limit}_$edge [get_property $port slew_${limit}_$edge]
        }
      }
    }
  }
  dict for {master entry} $forwarded {
    set mux [get_pins [lindex $entry 1]]
    foreach edge {rise fall} {
      foreach limit {min max} {
        dict lappend arrivals $master,mux_${limit}_$edge [latency $mux arrival_${limit}_$edge]
      }
    }
  }
}

# Report
set output [open $::env(VIEW_DIVIDED) w]
puts $output "\{\n  \"corner\": \"$corner\",\n  \"root_port\": \"[get_full_name $root_port]\","
puts $output "  \"slews\": [json_list $slews],\n  \"loads\": [json_list $loads],\n  \"clocks\": \{"
set entries {}
dict for {master entry} $forwarded {
  lassign $entry name mux port
  set text "    \"$master\": \{\"forwarded\": \"$name\", \"mux\": \"$mux\", \"port\": \"$port\""
  foreach key [dict keys $arrivals $master,*] {
    append text ",\n      \"[string range $key [string length $master,] end]\": [json_list [dict get $arrivals $key]]"
  }
  lappend entries "$text\}"
}
puts $output "[join $entries ,\n]\n  \},\n  \"ports\": \{"
puts $output [join [lmap {port clock} $domains {format "    \"%s\": \"%s\"" $port $clock}] ,\n]
puts $output "  \}\n\}"
close $output
puts "divided clocks: [dict size $forwarded] forwarded, [dict size $domains] ports in their domains, in $::env(VIEW_DIVIDED)"
