# Clock tree queries, shared by the clock tree stage and its trial routing

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tree cells below a clock net, as {cell leaf} pairs; a leaf drives registers.
# The search goes on through clock gates.
proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend found {*}[tree_cells [output_net $inst]]
      continue
    }
    if {![is_tree_cell $inst]} continue
    set below [output_net $inst]
    if {$below eq "NULL"} continue
    set leaf 0
    foreach load [$below getITerms] {
      if {[[[$load getInst] getMaster] isSequential] && ![is_clock_gate [$load getInst]]} {
        set leaf 1
      }
    }
    lappend found [list $inst $leaf]
    lappend found {*}[tree_cells $below]
  }
  return $found
}

# Latest rising arrival of a clock at a pin, slow corner, in ps. The timer
# gives one corner's arrival only as report text.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Clock arrivals at the registers of each leaf cell below a root, a net or
# its name: at the first register of each leaf only, or at every one
proc leaf_arrivals {root clock every} {
  if {[catch {$root getName}]} {
    set root [[ord::get_db_block] findNet $root]
  }
  set times {}
  foreach pair [tree_cells $root] {
    lassign $pair inst leaf
    if {!$leaf} continue
    foreach load [[output_net $inst] getITerms] {
      if {[[[$load getInst] getMaster] isSequential] && ![is_clock_gate [$load getInst]] && ![$load isOutputSignal]} {
        set time [arrival "[[$load getInst] getName]/[[$load getMTerm] getName]" $clock]
        if {$time ne ""} {
          lappend times $time
        }
        if {!$every} break
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 33 "no clock arrivals found on the tree of [$root getName]"
  }
  return $times
}

# One register of each leaf cell stands for the tree.
proc mean_arrival {root clock} {
  set times [leaf_arrivals $root $clock 0]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  return [expr {$total / [llength $times]}]
}

# Every register below a root, by the same measure: their earliest and latest
# arrivals
proc arrival_range {root clock} {
  set times [lsort -real [leaf_arrivals $root $clock 1]]
  return [list [lindex $times 0] [lindex $times end]]
}
