# Clock insertion and skew against the specification's targets

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

if {![info exists ::env(CHECK_SESSION)]} {
  run_sessions [file normalize [info script]] "clock insertion and skew (ps)" \
    {mode corner derates item count value limit result detail}
}

if {[catch {lassign [load_session] mode corner} message]} {
  puts "error $message"
  exit 1
}

# Targets
# Set after the SDC is read, which runs in this scope and may use the same names.
set insertion_limits {clk_lnk 350 divided 420}
set skew_limit 80

# Planned margins inside the limits, reported beside each figure
set insertion_margin 10
set skew_margin 5
proc margin {value limit planned} {
  format "margin %.0f ps of %d planned" [expr {$limit - $value}] $planned
}
set ratio_clocks {clk_lnk clk_mem clk_fab}

# The divider flops are the sources of the generated clocks, not data registers,
# and are clocked at the pin on purpose, about 300 ps ahead of the rest of
# clk_lnk. They are left out of clk_lnk's balance group, and their insertion is
# still checked.
set balance_exclusions {u_clkgen.mem_div* u_clkgen.fab_div*}

# Clock tree of a sink
# The sink's clock net is followed back through buffers, inverters and clock
# gates. A tree that reaches the clk_lnk port that way is clk_lnk's own, one
# that stops at any other cell (the test mux) is a divided tree. This holds in
# both modes. Every net walked keeps its answer, so sinks on a known net cost
# one look-up.
set net_trees [dict create]
proc sink_tree {pin} {
  global net_trees
  set net [get_nets -of_objects $pin]
  set walked {}
  set tree undriven
  for {set depth 0} {$depth < 100} {incr depth} {
    set name [get_full_name $net]
    if {[dict exists $net_trees $name]} {
      set tree [dict get $net_trees $name]
      break
    }
    lappend walked $name
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set tree [get_name $port]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    # A clock gate's registers belong to the tree that feeds its clock pin.
    if {[regexp {^ICG} $master]} {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set tree divided
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  foreach name $walked {
    dict set net_trees $name $tree
  }
  return $tree
}

set failures 0
proc row {args} {
  puts "| [join $args { | }]"
}
proc judge {ok} {
  upvar failures failures
  if {!$ok} {
    incr failures
    return FAIL
  }
  return pass
}

set sinks [clock_sinks]
if {![llength $sinks]} {
  puts "error no register or macro clock pins in the design"
  exit 1
}
set trees [dict create]
set groups [dict create]
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  dict set trees $name [sink_tree $pin]
  set clocks [clock_names $pin]
  if {![llength $clocks]} {
    lappend unclocked $name
  }
  foreach clock $clocks {
    dict lappend groups $clock $name
  }
}
if {[llength $unclocked]} {
  puts "note [llength $unclocked] clock pins reached by no clock: [lrange $unclocked 0 4]"
}

# A clock gate's clock pin is no sink of its own, but it captures the paths to
# its enable, so it gets arrivals for the cross-ratio pairs.
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins "[$inst getName]/CLK"]
  }
}
set derated [sink_arrivals [concat $sinks $gate_pins]]
remove_derates
set plain [sink_arrivals [concat $sinks $gate_pins]]

# Insertion
# Limits apply at the slow corner, by the tree that feeds the sink.
foreach {label arrivals} [list without $plain with $derated] {
  foreach tree {clk_lnk divided} {
    set count 0
    set latest -inf
    set worst ""
    dict for {name tree_name} $trees {
      if {$tree_name ne $tree} continue
      incr count
      set late [lindex [dict get $arrivals $name] 0]
      if {$late > $latest} {
        set latest $late
        set worst $name
      }
    }
    if {!$count} continue
    set limit [dict get $insertion_limits $tree]
    if {$corner eq "slow"} {
      set result [judge [expr {$latest <= $limit}]]
    } else {
      set limit -
      set result report
    }
    set note [expr {$limit eq "-" ? "" : "[margin [format %.0f $latest] $limit $insertion_margin], "}]
    row $mode $corner $label "insertion, $tree tree" $count [format %.0f $latest] $limit $result \
      "${note}latest $worst"
  }
}
set stray [lsort -unique [dict values $trees]]
foreach tree $stray {
  if {$tree in {clk_lnk divided clk_ring}} continue
  incr failures
  puts "error sinks on a tree from $tree"
}

# Balance groups
dict for {clock members} $groups {
  if {$clock eq "clk_lnk"} {
    set kept {}
    foreach name $members {
      set excluded 0
      foreach pattern $balance_exclusions {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {$excluded} {
        puts "note $name left out of clk_lnk's balance group (divider flop, clocked at the pin)"
      } else {
        lappend kept $name
      }
    }
    set members $kept
  }
  foreach {label arrivals} [list without $plain with $derated] {
    set latest -inf
    set earliest inf
    foreach name $members {
      lassign [dict get $arrivals $name] late early
      if {$late > $latest} {
        set latest $late
        set latest_pin $name
      }
      if {$early < $earliest} {
        set earliest $early
        set earliest_pin $name
      }
    }
    set skew [expr {$latest - $earliest}]
    row $mode $corner $label "skew, $clock group" [llength $members] \
      [format %.0f $skew] $skew_limit [judge [expr {$skew <= $skew_limit}]] \
      "[margin [format %.0f $skew] $skew_limit $skew_margin], latest [format %.0f $latest] $latest_pin, earliest [format %.0f $earliest] $earliest_pin"
  }
}

# Cross-ratio pairs
# Launch and capture clock pins of every register pair whose clocks differ.
set pairs [cross_ratio_pairs $ratio_clocks]
if {![llength $pairs]} {
  row $mode $corner - "cross-ratio pairs" 0 - $skew_limit - "none in this mode"
}
set worst [dict create]
set counts [dict create]
foreach pair $pairs {
  lassign $pair launch capture launch_pin capture_pin
  foreach {label arrivals} [list without $plain with $derated] {
    set skew [pair_skew $arrivals $launch_pin $capture_pin]
    set key [list $label $launch $capture]
    if {![dict exists $worst $key] || $skew > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $skew $launch_pin $capture_pin]
    }
    dict incr counts $key
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign $key label launch capture
  lassign [dict get $worst $key] skew launch_pin capture_pin
  set arrivals [expr {$label eq "with" ? $derated : $plain}]
  set launch_times [lmap value [dict get $arrivals $launch_pin] { format %.0f $value }]
  set capture_times [lmap value [dict get $arrivals $capture_pin] { format %.0f $value }]
  row $mode $corner $label "skew, $launch to $capture pairs" [dict get $counts $key] \
    [format %.0f $skew] $skew_limit [judge [expr {$skew <= $skew_limit}]] \
    "[margin [format %.0f $skew] $skew_limit $skew_margin], launch [join $launch_times /] $launch_pin, capture [join $capture_times /] $capture_pin"
}

puts "session done"
exit [expr {$failures ? 1 : 0}]
