# Power of the final netlist at TT from a VCD, in the sign-off's groups

proc fail {message} {
  puts "POWER ERROR $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set netlist [setting POWER_NETLIST]
set spef [setting POWER_SPEF]
set vcd [setting POWER_VCD]
set scope [setting POWER_SCOPE]
set sdc [setting POWER_SDC]
set top [setting POWER_TOP rpe]
set macro_mw [setting POWER_MACRO_MW 3.0]
set least_annotated [setting POWER_MIN_ANNOTATED 0.9]
set platform [file join [setting FLOW_HOME] platforms asap7]
set nldm [file join $platform lib NLDM]

foreach file [list $netlist $spef $vcd $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Liberty at TT
# Only the threshold voltages that the netlist instantiates are read.
set text [read [open $netlist r]]
set vts {}
foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
  if {$suffix ni $vts} {
    lappend vts $suffix
  }
}
unset text
if {[llength $vts] == 0} {
  fail "no ASAP7 cells in $netlist"
}

foreach vt [lsort $vts] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain [file join $nldm asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]]
    if {[llength $found] != 1} {
      fail "expected one TT Liberty file for $group at ${vt}VT under $nldm, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  set lib [file join $nldm $macro.lib]
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}

# Netlist, parasitics and constraints
# openroad links a netlist only on top of a technology, so the LEF views are
# read too, although power needs none of their geometry.
set lefs [list [file join $platform lef asap7_tech_1x_201209.lef]]
foreach vt [lsort $vts] {
  lappend lefs [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
lappend lefs [file join $platform lef fakeregfile_128x64.lef] [file join $platform lef fakeregfile_64x64.lef]
foreach lef $lefs {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}

read_verilog $netlist
link_design $top
read_spef $spef
source $sdc

# Activity
read_vcd -scope $scope $vcd

set pins 0
set annotated 0
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
if {$pins == 0} {
  fail "no connected cell pins in $top"
}
set fraction [expr {double($annotated) / $pins}]
puts [format "POWER annotated %d of %d pins, fraction %.4f" $annotated $pins $fraction]
if {$fraction < $least_annotated} {
  fail [format "only %.4f of the pins are annotated by %s under scope %s, below %.2f" $fraction $vcd $scope $least_annotated]
}

# Power groups
# design_power gives internal, switching, leakage and total for the whole
# design and then for the sequential, combinational, clock, macro and pad groups.
set figures [sta::design_power [sta::cmd_scene]]
lassign [lrange $figures 0 3] internal switching leakage total
set groups {}
foreach {name index} {sequential 1 combinational 2 clock 3 macro 4} {
  dict set groups $name [lindex $figures [expr {4 * $index + 3}]]
}
set macros [llength [get_cells -filter "ref_name =~ fakeregfile_*" *]]
set with_macros [expr {$total * 1e3 + $macros * $macro_mw}]

puts [format "POWER clk_lnk_period_ps %.0f" [get_property [get_clocks clk_lnk] period]]
puts [format "POWER total_mw %.3f" [expr {$total * 1e3}]]
puts [format "POWER internal_mw %.3f" [expr {$internal * 1e3}]]
puts [format "POWER switching_mw %.3f" [expr {$switching * 1e3}]]
puts [format "POWER leakage_mw %.3f" [expr {$leakage * 1e3}]]
dict for {name value} $groups {
  puts [format "POWER %s_mw %.3f" $name [expr {$value * 1e3}]]
}
puts [format "POWER macros %d at %.2f mW each" $macros $macro_mw]
puts [format "POWER total_with_macro_allowance_mw %.3f" $with_macros]

puts "POWER PASS"
