# Macro ties
# Synthesis ties the macros' unused inputs from one cell, and the flow's tie
# repair then gives each of the 768 pins a tie cell of its own (33.8 um2 in
# r029). One tie for each macro and value serves all of that macro's pins,
# since the pins lie along one edge and a tie output carries no timing.

set block [ord::get_db_block]
set merged 0
set kept 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set ties [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie ne $macro && [string match TIE* [[$tie getMaster] getName]]} {
        dict lappend ties [[$tie getMaster] getName] [list $tie $iterm]
      }
    }
  }
  dict for {master pairs} $ties {
    lassign [lindex $pairs 0] keeper
    foreach iterm [$keeper getITerms] {
      if {[$iterm isOutputSignal]} {
        set shared [$iterm getNet]
      }
    }
    set sum_x 0
    set sum_y 0
    foreach pair $pairs {
      lassign $pair tie iterm
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$tie eq $keeper} continue
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr merged
    }
    $keeper setLocation [expr {$sum_x / [llength $pairs]}] [expr {$sum_y / [llength $pairs]}]
    $keeper setPlacementStatus PLACED

    # Design repair would give each pin its own tie again.
    $keeper setDoNotTouch 1
    $shared setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 80 "macro ties: $merged merged into $kept, one for each macro and value"
