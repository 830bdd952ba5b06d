# Scan flop swap, sourced after the floorplan

if {![info exists scan_enable_port]} { set scan_enable_port scan_en }
if {![info exists scan_flop_pattern]} { set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} }
if {![info exists scan_flop_master]} { set scan_flop_master {SDFHx%s_ASAP7_75t_%s} }
if {![info exists scan_gate_pattern]} { set scan_gate_pattern ICG* }

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# scan_en net
set scan_enable_term [$scan_block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
  error "scan_swap: no port $scan_enable_port"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block $scan_enable_port]
  $scan_enable_term connect $scan_enable_net
}

# Swap
# The scan flop has two more pins, so the master cannot simply be exchanged. Each
# flop is rebuilt under its own name with the same D, CLK and QN nets, and SE goes
# to scan_en. SI stays open until the chains are stitched.
set swapped 0
set others {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match $scan_gate_pattern [$master getName]]} continue
  if {![regexp $scan_flop_pattern [$master getName] match drive vt]} {
    lappend others "[$inst getName] ([$master getName])"
    continue
  }
  set scan_name [format $scan_flop_master $drive $vt]
  set scan_master [$scan_db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# A flop kind without a scan twin would leave a register out of the chains.
if {[llength $others]} {
  error "scan_swap: [llength $others] sequential cells have no scan twin, such as [lrange $others 0 4]"
}
puts "scan_swap: $swapped flops now scan flops"

# The divided clocks are defined at the divider flops' outputs, and the timer
# drops a clock with its last pin when the flop is replaced. The constraints
# are read again, so that placement times the divided domains.
read_sdc $::env(SWAP_SDC_FILE)
if {[llength [get_clocks -quiet {clk_mem clk_fab}]] != 2} {
  error "scan_swap: the divided clocks did not come back with the constraints"
}
