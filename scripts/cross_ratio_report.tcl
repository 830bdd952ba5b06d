# Cross-ratio paths: skew, slack and multicycle reasons

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

if {![info exists ::env(CHECK_SESSION)]} {
  run_sessions [file normalize [info script]] "cross-ratio paths (ps)" \
    {mode corner launch capture "launch registers" "capture registers" pairs "skew without derates" "skew with derates" setup hold}
}

if {[catch {lassign [load_session] mode corner} message]} {
  puts "error $message"
  exit 1
}
set sdc [lindex $::env(CHECK_SESSION) 2]

set report_clocks {clk_lnk clk_mem clk_fab}
set report_failures 0

# Constraint files
# A grade's SDC sets its period and sources the common file, so every SDC that
# the mode's file sources is read as well. Each source argument is evaluated in
# an interpreter of its own, where info script names the file that holds it.
proc constraint_files {sdc} {
  set files [list [file normalize $sdc]]
  for {set index 0} {$index < [llength $files]} {incr index} {
    set file [lindex $files $index]
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach {match argument} [regexp -all -inline -line {^\s*source\s+(.+?)\s*$} $text] {
      set reader [interp create]
      $reader eval [list set script $file]
      $reader eval {
        rename info tcl_info
        proc info {args} {
          if {$args eq "script"} {
            return $::script
          }
          tcl_info {*}$args
        }
      }
      set status [catch {$reader eval [list subst $argument]} path]
      interp delete $reader
      if {$status} {
        error "cannot resolve 'source $argument' in $file: $path"
      }
      if {[file extension $path] ne ".sdc"} continue
      if {![file readable $path]} {
        error "$file sources $path, which cannot be read"
      }
      set path [file normalize $path]
      if {$path ni $files} {
        lappend files $path
      }
    }
  }
  return $files
}

if {[catch {constraint_files $sdc} sdc_files]} {
  puts "error $sdc_files"
  exit 1
}
set period [get_property [get_clocks clk_lnk] period]
puts "| $mode | $corner | timed with clk_lnk at [format %.0f $period] ps from [join [lmap file $sdc_files { file tail $file }] {, }]"

# Multicycle paths
# Each one needs the reason for it in the comment line right above, because
# only an enable that qualifies the capture allows it.
set multicycles 0
foreach file $sdc_files {
  set channel [open $file r]
  set sdc_lines [split [read $channel] \n]
  close $channel
  set comment {}
  for {set index 0} {$index < [llength $sdc_lines]} {incr index} {
    set line [string trim [lindex $sdc_lines $index]]
    if {[string match "#*" $line]} {
      lappend comment [string trim [string trimleft $line #]]
      continue
    }
    if {[regexp {^set_multicycle_path\M} $line]} {
      incr multicycles
      set start [expr {$index + 1}]
      set command $line
      while {[string index $command end] eq "\\" && $index + 1 < [llength $sdc_lines]} {
        incr index
        set command "[string range $command 0 end-1] [string trim [lindex $sdc_lines $index]]"
      }
      set reason [string trim [lindex $comment end]]
      if {$reason eq ""} {
        incr report_failures
        puts "| $mode | $corner | multicycle in [file tail $file] at line $start without a reason: $command"
      } else {
        puts "| $mode | $corner | multicycle: $command | reason: $reason"
      }
    }
    set comment {}
  }
}
if {!$multicycles} {
  puts "| $mode | $corner | no multicycle path in [join [lmap file $sdc_files { file tail $file }] {, }]"
}

# Register groups
# Pairs are grouped by clocks and by launch and capture register groups. Slack is
# taken with the SDC's derates, skew with and without them.
set sinks [clock_sinks]
# A clock gate's clock pin captures the paths to its enable.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins "[$inst getName]/CLK"]
  }
}
set derated [sink_arrivals $sinks]
set pairs [cross_ratio_pairs $report_clocks]
set groups [dict create]
foreach pair $pairs {
  lassign $pair launch capture launch_pin capture_pin endpoint
  set key [list $launch $capture [register_group [instance_of [get_pins $launch_pin]]] \
    [register_group [instance_of [get_pins $capture_pin]]]]
  dict lappend groups $key [list $launch_pin $capture_pin $endpoint]
}

set slacks [dict create]
dict for {key members} $groups {
  set launch_pins [lsort -unique [lmap member $members { lindex $member 0 }]]
  set endpoints [lsort -unique [lmap member $members { lindex $member 2 }]]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_pins $launch_pins] -to [get_pins $endpoints] \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      dict set slacks $key $check [format %.0f [get_property [lindex $ends 0] slack]]
    } else {
      dict set slacks $key $check untimed
      incr report_failures
    }
  }
}

unset_timing_derate
set plain [sink_arrivals $sinks]

dict for {key members} $groups {
  lassign $key launch capture launch_group capture_group
  set skews {}
  foreach arrivals [list $plain $derated] {
    set worst -inf
    foreach member $members {
      lassign $member launch_pin capture_pin
      set worst [expr {max($worst, [pair_skew $arrivals $launch_pin $capture_pin])}]
    }
    lappend skews [format %.0f $worst]
  }
  puts "| [join [list $mode $corner $launch $capture $launch_group $capture_group [llength $members] \
    {*}$skews [dict get $slacks $key setup] [dict get $slacks $key hold]] { | }]"
}
if {![dict size $groups]} {
  puts "| $mode | $corner | no cross-ratio path in this mode"
}

# Negative slack is the sign-off's to judge, and is only counted here.
foreach check {setup hold} {
  set negative 0
  set worst inf
  dict for {key checks} $slacks {
    set slack [dict get $checks $check]
    if {$slack ne "untimed" && $slack < 0} {
      incr negative
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$negative} {
    puts "| $mode | $corner | $negative of [dict size $groups] groups with negative $check slack, worst $worst ps"
  }
}

puts "session done"
exit [expr {$report_failures ? 1 : 0}]
