# Scan chain stitching by location, sourced after the first global placement

if {![info exists scan_chains]} { set scan_chains 8 }
if {![info exists scan_in_port]} { set scan_in_port scan_in }
if {![info exists scan_out_port]} { set scan_out_port scan_out }
if {![info exists scan_tree_order]} { set scan_tree_order {clk_lnk clk_mem clk_fab clk_ring} }
if {![info exists scan_dividers]} { set scan_dividers {clk_mem u_clkgen.mem_div clk_fab u_clkgen.fab_div} }
if {![info exists scan_lockup_master]} { set scan_lockup_master DLLx1_ASAP7_75t_R }
if {![info exists scan_out_buffer]} { set scan_out_buffer BUFx2_ASAP7_75t_R }
if {![info exists scan_balance]} { set scan_balance 0.05 }
if {![info exists scan_report]} {
  set scan_report [expr {[info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/scan_chains.txt" : ""}]
}

namespace eval scan_stitch {}

proc scan_stitch::is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
        || [string match CKINV* $master]}
}

# Driving instance of a net, or the name of its input port
proc scan_stitch::driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return {none {}}
}

proc scan_stitch::input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Clock tree of a flop: the clock port, or the divided clock whose divider flop
# feeds the gate at the root, through buffers and inverters.
proc scan_stitch::tree {flop dividers} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq "port"} { return $source }
    if {$kind eq "none"} { error "scan_stitch: [$flop getName] has an undriven clock" }
    # A clock gate is followed through its clock pin.
    set gate_clock [$source findITerm CLK]
    if {$gate_clock ne "NULL" && [[$source getMaster] findMTerm SI] eq "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    if {![is_buffer $source]} break
    set net [lindex [input_nets $source] 0]
  }
  set frontier [list $source]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach gate $frontier {
      foreach net [input_nets $gate] {
        lassign [driver $net] kind inst
        if {$kind ne "inst"} continue
        dict for {clock divider} $dividers {
          if {[string match "$divider*" [$inst getName]]} { return $clock }
        }
        lappend next $inst
      }
    }
    set frontier $next
  }
  error "scan_stitch: no clock tree found for [$flop getName] behind [$source getName]"
}

proc scan_stitch::is_first_stage {flop} {
  regexp {(^|\.)meta(\$|\[|$)} [$flop getName]
}

proc scan_stitch::net_of {inst pin block} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Clock gate that drives a flop's clock pin, or an empty name
proc scan_stitch::gate_of {flop} {
  lassign [driver [[$flop findITerm CLK] getNet]] kind source
  if {$kind eq "inst" && [string match ICG* [[$source getMaster] getName]]} {
    return [$source getName]
  }
  return ""
}

# Serpentine order within a stripe of flops: bands of rows, alternating direction.
proc scan_stitch::serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Scan flops by clock tree
set scan_by_tree [dict create]
foreach clock $scan_tree_order { dict set scan_by_tree $clock {} }
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[[$inst getMaster] getName] eq $scan_lockup_master} continue
  set clock [scan_stitch::tree $inst $scan_dividers]
  if {![dict exists $scan_by_tree $clock]} {
    error "scan_stitch: [$inst getName] is clocked by $clock, which is not in scan_tree_order"
  }
  dict lappend scan_by_tree $clock $inst
}

# Synchronizer pairs
# A synchronizer's first stage may feed its second stage and nothing else, so it
# leaves its tree's list here and goes back in right ahead of its partner.
set scan_first_stages [dict create]
dict for {clock flops} $scan_by_tree {
  set names [lmap flop $flops { $flop getName }]
  set kept {}
  foreach flop $flops {
    if {![scan_stitch::is_first_stage $flop]} {
      lappend kept $flop
      continue
    }
    set name [$flop getName]
    set base [string range $name 0 [expr {[string last meta $name] - 1}]]
    set partner -1
    foreach second {q held} {
      set head $base$second
      set index 0
      foreach candidate $names {
        set rest [string range $candidate [string length $head] end]
        if {[string equal -length [string length $head] $head $candidate]
            && ($rest eq "" || [string index $rest 0] in {$ \\ [})} {
          set partner $index
        }
        incr index
      }
    }
    if {$partner < 0} {
      error "scan_stitch: no second stage found for [$flop getName]"
    }
    dict set scan_first_stages [lindex $names $partner] $flop
  }
  dict set scan_by_tree $clock $kept
}

# Stripes
# Each tree's flops are cut into as many vertical stripes as there are chains, so
# chain i takes stripe i of every tree and its segments lie side by side.
set scan_band [expr {4 * [[[lindex [$scan_block getRows] 0] getSite] getHeight]}]
set scan_segments [dict create]
dict for {clock flops} $scan_by_tree {
  set count [llength $flops]
  if {!$count} continue
  set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]] { lindex $entry 1 }]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    # The flops of one clock gate follow each other, so that few links of a
    # chain join registers whose clock paths part at the tree's root. The
    # ungated flops come first, so no scan input starts on a gated flop, whose
    # clock the timer drops while scan_en is held at 1.
    set groups [dict create "" {}]
    foreach flop [lrange $by_x $first $last] {
      dict lappend groups [scan_stitch::gate_of $flop] $flop
    }
    set ordered {}
    dict for {gate members} $groups {
      lappend ordered {*}[scan_stitch::serpentine $members $scan_band]
    }
    set merged {}
    foreach flop $ordered {
      if {[dict exists $scan_first_stages [$flop getName]]} {
        lappend merged [dict get $scan_first_stages [$flop getName]]
      }
      lappend merged $flop
    }
    dict set scan_segments $chain $clock $merged
  }
}

# Chains
set scan_lengths {}
set scan_listing {}
set scan_lockup_master_db [$scan_db findMaster $scan_lockup_master]
set scan_buffer_master_db [$scan_db findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_term [$scan_block findBTerm "$scan_in_port\[$chain\]"]
  set out_term [$scan_block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no port $scan_in_port\[$chain\] or $scan_out_port\[$chain\]"
  }
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $scan_block "$scan_in_port\[$chain\]"]
    $in_term connect $source
  }

  set segments [lmap clock $scan_tree_order {
    if {![dict exists $scan_segments $chain $clock]} continue
    set flops [dict get $scan_segments $chain $clock]
    if {![llength $flops]} continue
    list $clock $flops
  }]

  if {![llength $segments]} {
    error "scan_stitch: chain $chain has no flops"
  }

  # The chain must not end on a synchronizer's first stage, which would then
  # drive a port.
  lassign [lindex $segments end] clock flops
  set keep [lsearch -exact -not -all [lmap flop $flops { scan_stitch::is_first_stage $flop }] 1]
  if {![llength $keep]} {
    error "scan_stitch: chain $chain ends in a segment of synchronizer first stages only"
  }
  set last [lindex $keep end]
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  lset segments end 1 $flops

  set length 0
  set previous {}
  set order {}
  foreach segment $segments {
    lassign $segment clock flops

    # Lockup latch where the chain changes clock tree
    # The latch is open while the launching clock is low, so the next tree's
    # first flop sees the value half a cycle later and skew between the trees
    # cannot cause a hold race.
    if {$previous ne ""} {
      set name "scan_lockup_${chain}_[llength $order]"
      set latch [odb::dbInst_create $scan_block $scan_lockup_master_db $name]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $scan_block "${name}_q"]
      [$latch findITerm Q] connect $source
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend order "$name (lockup, $clock)"
    }

    foreach flop $flops {
      [$flop findITerm SI] connect $source
      set source [scan_stitch::net_of $flop QN $scan_block]
      lappend order "[$flop getName] $clock"
      set previous $flop
      incr length
    }
  }

  # scan_out was tied low until now: drop its tie and buffer the last flop onto it.
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set tie_nets [expr {[scan_stitch::is_buffer $driver] ? [scan_stitch::input_nets $driver] : {}}]
      if {![string match TIELO* $master] && ![llength $tie_nets]} {
        error "scan_stitch: $scan_out_port\[$chain\] is driven by logic ([$driver getName])"
      }
      foreach tie_net $tie_nets {
        lassign [scan_stitch::driver $tie_net] kind tie
        if {$kind ne "inst" || ![string match TIELO* [[$tie getMaster] getName]]} {
          error "scan_stitch: $scan_out_port\[$chain\] is driven by logic ([$driver getName])"
        }
      }
      odb::dbInst_destroy $driver
      foreach tie_net $tie_nets {
        if {[llength [$tie_net getITerms]] == 1} {
          set tie [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    }
  } else {
    set out_net [odb::dbNet_create $scan_block "$scan_out_port\[$chain\]"]
    $out_term connect $out_net
  }
  set buffer [odb::dbInst_create $scan_block $scan_buffer_master_db "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED

  lappend scan_lengths $length
  lappend scan_listing [list $chain $length $order]
}

# Balance
set scan_longest [tcl::mathfunc::max {*}$scan_lengths]
set scan_shortest [tcl::mathfunc::min {*}$scan_lengths]
puts "scan_stitch: $scan_chains chains of $scan_shortest to $scan_longest flops"
if {$scan_longest > (1 + $scan_balance) * $scan_shortest} {
  error "scan_stitch: chains differ by more than [expr {100 * $scan_balance}]%"
}

if {$scan_report ne ""} {
  set scan_file [open $scan_report w]
  foreach entry $scan_listing {
    lassign $entry chain length order
    puts $scan_file "chain $chain $length"
    foreach element $order { puts $scan_file "  $element" }
  }
  close $scan_file
}
