# Clock entry, divider bypass and macro clock pins, before the clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 20 "no master $name"
  }
  return $found
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 21 "net [$net getName] has no driving cell"
}

proc place_at {inst x y} {
  upvar dbu dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Clock entry
# clk_lnk enters on the notch's lower inner edge, next to its inner corner.
# The entry cells go into the rows just below and west of that corner.
set clock_port [$block findBTerm clk_lnk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x [expr {double([$pin_box xMin]) / $dbu - 4.0}]
set entry_y [expr {double([$pin_box yMin]) / $dbu - 3.0}]

# Divider flops, test muxes and the inverters between them
# They are made SLVT and moved to the entry, and kept from later resizing.
set dividers {}
foreach name {mem fab} {
  set mux [$block findInst u_clkgen.u_${name}_mux.u_mux]
  set select [$block findInst u_clkgen.u_${name}_mux.u_select]
  if {$mux eq "NULL" || $select eq "NULL"} {
    utl::error FLW 22 "no test mux u_clkgen.u_${name}_mux"
  }
  set inverter [driver_inst [[$mux findITerm A1] getNet]]
  set divider [driver_inst [[$inverter findITerm A] getNet]]
  if {![string match "u_clkgen.${name}_div*" [$divider getName]]} {
    utl::error FLW 23 "mux $name is fed by [$divider getName], not by its divider flop"
  }
  if {[[$divider findITerm CLK] getNet] ne $clock_net} {
    utl::error FLW 24 "divider flop [$divider getName] is not on the clk_lnk port net"
  }
  dict set dividers $name [dict create mux $mux select $select inverter $inverter divider $divider]
}

set kept {}
set row 0
dict for {name cells} $dividers {
  dict with cells {
    $divider swapMaster [master SDFHx2_ASAP7_75t_SL]
    $inverter swapMaster [master INVx3_ASAP7_75t_SL]
    $mux swapMaster [master AO22x2_ASAP7_75t_SL]
    $select swapMaster [master INVx2_ASAP7_75t_SL]
    set y [expr {$entry_y - $row * 1.5}]
    place_at $divider [expr {$entry_x - 6.0}] $y
    place_at $inverter [expr {$entry_x - 2.5}] $y
    place_at $mux [expr {$entry_x - 1.5}] $y
    place_at $select [expr {$entry_x - 0.5}] $y
    lappend kept $divider $inverter $mux $select
  }
  incr row
}

# Divider outputs
# The flop's output and the inverter's also feed the dividers' own logic and
# the scan chain, which lie anywhere. Those loads move behind a buffer each,
# so the clock path sees only short wires.
set row 0
dict for {name cells} $dividers {
  set stage 0
  foreach clock_pin [list [[dict get $cells inverter] findITerm A] [[dict get $cells mux] findITerm A1]] {
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_SL] u_clkgen.${name}_div_load_$stage]
    set loads [odb::dbNet_create $block u_clkgen.${name}_div_load_${stage}_net]
    foreach iterm [$net getITerms] {
      if {$iterm eq $clock_pin || [$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
    place_at $buffer [expr {$entry_x - 4.0 + $stage}] [expr {$entry_y - 3.0 - $row * 0.6}]
    lappend kept $net
    incr stage
  }
  incr row
}

# Divider bypass
# In shift mode the muxes take clk_lnk from their B1 pins, around the divider
# flops. Each B1 leg gets a buffer chain whose delay matches the flop's clock
# to output and the inverter behind it, at the slow and the fast corner alike,
# so the divided trees see the same clock time in both modes.
set bypass_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set row 0
dict for {name cells} $dividers {
  set mux [dict get $cells mux]
  set leg [$mux findITerm B1]
  if {[$leg getNet] ne $clock_net} {
    utl::error FLW 25 "B1 of [$mux getName] is not on the clk_lnk port net"
  }
  $leg disconnect
  set input $clock_net
  set stage 0
  set x [expr {$entry_x - 6.0}]
  set y [expr {$entry_y - 0.75 - $row * 1.5}]
  foreach cell $bypass_cells {
    set buffer [odb::dbInst_create $block [master $cell] u_clkgen.${name}_bypass_$stage]
    set output [odb::dbNet_create $block u_clkgen.${name}_bypass_${stage}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_at $buffer $x $y
    lappend kept $buffer $output
    set input $output
    set x [expr {$x + 1.0}]
    incr stage
  }
  $leg connect $input
  incr row
}

# Tree roots
# Each ratio tree hangs behind a root buffer at the entry, and only the root
# buffers' nets get trees. The port net keeps the divider flops and the bypass
# legs, so they are clocked at the pin. The trees are balanced against each
# other after they are built, by delay cells ahead of the root buffers, so
# the roots and their input nets stay open to edits until then.
proc add_root {net name x y keep} {
  upvar block block dbu dbu
  set root [odb::dbInst_create $block [master BUFx12f_ASAP7_75t_SL] ${name}_buffer]
  set root_net [odb::dbNet_create $block $name]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $keep} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  place_at $root $x $y
}

set entry_loads {}
dict for {name cells} $dividers {
  lappend entry_loads [[dict get $cells divider] findITerm CLK]
  lappend entry_loads [[$block findInst u_clkgen.${name}_bypass_0] findITerm A]
}

# The divider flops and the bypass legs share one buffer at the pin, so no
# register hangs on the port's net itself and the legs stay matched.
set entry_buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_SL] clk_lnk_entry_buffer]
set entry_net [odb::dbNet_create $block clk_lnk_entry]
$entry_net setSigType CLOCK
foreach iterm $entry_loads {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry_buffer findITerm A] connect $clock_net
[$entry_buffer findITerm Y] connect $entry_net
place_at $entry_buffer [expr {$entry_x - 2.0}] [expr {$entry_y - 0.5}]
lappend kept $entry_buffer $entry_net
add_root $clock_net clk_lnk_root [expr {$entry_x - 1.0}] [expr {$entry_y + 1.0}] [list [$entry_buffer findITerm A]]

# The mux outputs take the names of their clocks. Each keeps the buffer of
# its forwarded clock port, ahead of the root. That buffer moves from its
# port to the entry, so the mux drives no long wire.
set row 0
dict for {name cells} $dividers {
  set net [[[dict get $cells mux] findITerm Y] getNet]
  if {[$block findNet clk_$name] ne "NULL"} {
    utl::error FLW 26 "a net clk_$name already exists"
  }
  $net rename clk_$name
  set forwarded {}
  foreach iterm [$net getITerms] {
    set below [$iterm getInst]
    foreach output [$below getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
        lappend forwarded $iterm
      }
    }
  }
  foreach iterm $forwarded {
    set port_buffer [$iterm getInst]
    $port_buffer swapMaster [master BUFx4_ASAP7_75t_SL]
    place_at $port_buffer [expr {$entry_x + 1.5}] [expr {$entry_y - 0.5 - $row * 1.5}]
  }
  add_root $net clk_${name}_root [expr {$entry_x + 0.5}] [expr {$entry_y - $row * 1.5}] $forwarded
  incr row
}

# clk_ring gets its root buffer at its own pin on the west edge. In shift mode
# the tester drives it in phase with clk_lnk and the ring's crossings are
# timed for hold, so its tree is balanced into the same window as the others.
set ring_port [$block findBTerm clk_ring]
set ring_box [[lindex [$ring_port getBPins] 0] getBBox]
add_root [$ring_port getNet] clk_ring_root [expr {double([$ring_box xMax]) / $dbu + 3.0}] \
  [expr {double([$ring_box yMin]) / $dbu}] {}

# Macro clock pins
# The tree builder would give the macros a tree of their own, with its own
# latency. Their clock pins are taken off now and hung on the register trees
# once these are built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 27 "[llength $::macro_clock_pins] macro clock pins taken off their trees"

# Clock gates
# Every gate is a clk_lnk sink, and its registers see the clock only after the
# gate and the small tree below it. So the gates get a tree of their own, from
# a root buffer beside clk_lnk's, and the two trees are balanced against each
# other like the ratio trees, and then gate by gate (flow/cts_post.tcl). The
# nets below the gates get trees of their own too. The tree builder only
# builds the nets it is given, so all of these join its list.
set gate_root_net [odb::dbNet_create $block clk_gate_root]
$gate_root_net setSigType CLOCK
set gate_root [odb::dbInst_create $block [master BUFx12f_ASAP7_75t_SL] clk_gate_root_buffer]
[$gate_root findITerm A] connect $clock_net
[$gate_root findITerm Y] connect $gate_root_net
place_at $gate_root [expr {$entry_x - 1.0}] [expr {$entry_y + 2.0}]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne [$block findNet clk_lnk_root]} {
    utl::error FLW 29 "clock gate [$inst getName] is not on clk_lnk"
  }
  $clock_pin disconnect
  $clock_pin connect $gate_root_net
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    utl::error FLW 28 "clock gate [$inst getName] drives nothing"
  }
  $gated setSigType CLOCK
  lappend gated_nets [$gated getName]
}

# Each gate stands at the centre of its registers, so the small tree below it
# reaches them evenly. The placer had put each gate beside its enable's logic:
# in r021 a gate stood a median 35 um (at most 75 um) from its registers'
# centre, at the edge of their spread, so one side of its tree was long. The
# enable, which loads one pin, takes the long wire instead. The legalization
# below finds the nearest free site.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[gated_registers [$output getNet]]
        }
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}
set moved 0
set travel 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    utl::error FLW 38 "clock gate [$inst getName] clocks no register"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set x [expr {round($sum_x / [llength $registers] - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sum_y / [llength $registers] - ([$box yMax] - [$box yMin]) / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  set travel [expr {$travel + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 39 "$moved clock gates moved to their registers' centres, [format %.0f [expr {$travel / max($moved, 1)}]] um each on average"

set tree_args $::env(CTS_ARGS)
set nets_at [lsearch -exact $tree_args -clk_nets]
if {$nets_at < 0} {
  utl::error FLW 29 "CTS_ARGS names no -clk_nets"
}
lset tree_args [expr {$nets_at + 1}] [concat [lindex $tree_args [expr {$nets_at + 1}]] clk_gate_root $gated_nets]
set ::env(CTS_ARGS) $tree_args
utl::info FLW 37 "[llength $gated_nets] clock gates on clk_gate_root, their nets with trees of their own"

# Clock wires
# The platform prices clock wires close to M2. The tree's wires run on M5 and
# above, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

detailed_placement

# Entry cells and nets stay as built: no step may resize, remove or rewire them.
foreach object $kept {
  $object setDoNotTouch 1
}

# Divided clocks for the tree builder
# The constraints define clk_mem and clk_fab at the divider flops. On a clock
# defined at a register output the tree builder leaves the divided trees
# unbuilt (clk_fab got no buffer, clk_mem 659 ps of skew), so for this step
# both are defined again at the test mux outputs, where their roots start.
# The stage reads the constraints again once the trees are built.
create_generated_clock -name clk_mem -source [get_ports clk_lnk] -divide_by 2 [get_pins u_clkgen.u_mem_mux.u_mux/Y]
create_generated_clock -name clk_fab -source [get_ports clk_lnk] -divide_by 4 [get_pins u_clkgen.u_fab_mux.u_mux/Y]
