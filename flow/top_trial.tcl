# Scratch top around the block's LEF abstract, with the notch filled by the PHY's lane-adaptation block

# Technology with the OVERLAP layer
# The kit's technology LEF has its OVERLAP layer commented out, and the reader
# would drop the abstract's outline with only a warning. We read a copy with
# the layer restored, as the top must.
set tech_file [open $::env(TECH_LEF)]
set tech_text [read $tech_file]
close $tech_file
regsub -all -line {^#(\s*(LAYER OVERLAP|TYPE OVERLAP ;|END OVERLAP)\s*)$} $tech_text {\1} tech_text
if {![regexp -line {^\s*LAYER OVERLAP\s*$} $tech_text]} {
  error "$::env(TECH_LEF) has no OVERLAP layer to restore"
}
file mkdir $::env(TRIAL_WORK)
set tech_copy [file join $::env(TRIAL_WORK) tech_overlap.lef]
set tech_file [open $tech_copy w]
puts -nonewline $tech_file $tech_text
close $tech_file

# Kit and block
read_lef $tech_copy
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_lef $::env(TRIAL_LEF)

set db [ord::get_db]
set master [$db findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "$::env(TRIAL_LEF) has no macro $::env(DESIGN_NAME)"
}
set width [$master getWidth]
set height [$master getHeight]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  return "([join [lmap value $box {um $value}] {, }])"
}

proc overlap_area {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  set dx [expr {min($x1, $u1) - max($x0, $u0)}]
  set dy [expr {min($y1, $v1) - max($y0, $v0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0}]
}

set failures {}
proc fail {check message} {
  lappend ::failures [list $check $message]
}

# Outline and notch
# The outline is the abstract's OVERLAP shape. The notch is what it leaves of
# the bounding box, found on the grid of the outline's own coordinates.
set outline {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer eq "OVERLAP"} {
    lappend outline $rect
  } else {
    lappend obstructions [list $layer $rect]
  }
}
if {![llength $outline]} {
  error "$::env(TRIAL_LEF) has no OVERLAP outline, so the notch is unknown"
}

set xs [list 0 $width]
set ys [list 0 $height]
foreach rect $outline {
  lassign $rect x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

proc inside {i j} {
  set x [expr {([lindex $::xs $i] + [lindex $::xs [expr {$i + 1}]]) / 2.0}]
  set y [expr {([lindex $::ys $j] + [lindex $::ys [expr {$j + 1}]]) / 2.0}]
  foreach rect $::outline {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set notch {}
set segments {}
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    if {![inside $i $j]} {
      lappend notch [list $x0 $y0 $x1 $y1]
      continue
    }
    # Boundary sides of this piece: facing, line, span
    if {$i == 0 || ![inside [expr {$i - 1}] $j]} { lappend segments [list west $x0 $y0 $y1] }
    if {$i == $columns - 1 || ![inside [expr {$i + 1}] $j]} { lappend segments [list east $x1 $y0 $y1] }
    if {$j == 0 || ![inside $i [expr {$j - 1}]]} { lappend segments [list south $y0 $x0 $x1] }
    if {$j == $rows - 1 || ![inside $i [expr {$j + 1}]]} { lappend segments [list north $y1 $x0 $x1] }
  }
}
if {![llength $notch]} {
  fail notch "the outline fills its bounding box, so the abstract has no notch"
}

# Edge names as the pin order uses them: a side of the bounding box by its
# compass name, a side of the notch by the notch's side (the edge that faces
# east into the notch is notch_west).
set opposite {north south south north east west west east}
set edges {}
foreach segment $segments {
  lassign $segment facing line low high
  set on_box [expr {($facing eq "west" && $line == 0) || ($facing eq "east" && $line == $width)
    || ($facing eq "south" && $line == 0) || ($facing eq "north" && $line == $height)}]
  set name [expr {$on_box ? $facing : "notch_[dict get $opposite $facing]"}]
  lappend edges [list $name $facing $line $low $high]
}

set notch_box [list $width $height 0 0]
foreach rect $notch {
  lassign $rect x0 y0 x1 y1
  lassign $notch_box a0 b0 a1 b1
  set notch_box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}

# Specified edges
# The flow's pin order script runs in an interpreter of its own, in which
# place_pin only notes the edge of the run that places each pin. Positions
# are not used, so the floorplan's macro figures stand at 0.
set order [interp create]
$order eval [list set die_width [um $width]]
$order eval [list set die_height [um $height]]
$order eval [list set notch_x [um [lindex $notch_box 0]]]
$order eval [list set notch_y [um [lindex $notch_box 1]]]
foreach name {core_x0 pair_pitch header_top} {
  $order eval [list set $name 0]
}
$order eval {
  set specified {}
  proc place_pin {args} {
    set caller [info level -1]
    if {[lindex $caller 0] ne "place_run"} {
      error "place_pin [dict get $args -pin_name] is not called from a place_run, so its edge is unknown"
    }
    dict set ::specified [dict get $args -pin_name] [lindex $caller 1]
  }
}
$order eval [list source $::env(TRIAL_PIN_ORDER)]
set specified [$order eval {set specified}]
interp delete $order

# Top die and block
set margin $::env(TRIAL_MARGIN)
set top_width [expr {[ord::dbu_to_microns $width] + 2 * $margin}]
set top_height [expr {[ord::dbu_to_microns $height] + 2 * $margin}]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip $::env(DESIGN_NAME)_top_trial]
$block setDieArea [odb::Rect 0 0 [ord::microns_to_dbu $top_width] [ord::microns_to_dbu $top_height]]
set instance u_$::env(DESIGN_NAME)
place_inst -name $instance -cell $::env(DESIGN_NAME) -origin [list $margin $margin] -status FIRM
set offset [ord::microns_to_dbu $margin]

# Lane-adaptation block in the notch
# It blocks placement, and routing on every layer that the block itself uses.
set block_layers {}
foreach entry $obstructions {
  set layer [lindex $entry 0]
  if {[[[$db getTech] findLayer $layer] getType] eq "ROUTING" && $layer ni $block_layers} {
    lappend block_layers $layer
  }
}
foreach term [$master getMTerms] {
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $block_layers} {
        lappend block_layers [$layer getName]
      }
    }
  }
}
foreach rect $notch {
  set region [lmap value $rect {expr {[ord::dbu_to_microns [expr {$value + $offset}]]}}]
  create_blockage -region $region
  foreach layer $block_layers {
    create_obstruction -region $region -layer $layer
  }
}

# Other keep-outs of the top
# A script may add obstructions of the top's other blocks, with the block's
# lower left corner at (block_x, block_y) in microns.
set block_x $margin
set block_y $margin
if {$::env(TRIAL_KEEPOUTS) ne ""} {
  source $::env(TRIAL_KEEPOUTS)
}

set top_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value - $offset}}]
  set owner [expr {$rect in $notch ? "the lane-adaptation block" : "a top keep-out"}]
  lappend top_obstructions [list [[$box getTechLayer] getName] $rect $owner]
}
write_def [file join $::env(TRIAL_WORK) $::env(DESIGN_NAME)_top_trial.def]

# Pins
# A signal pin must touch its specified edge, lie clear of the block's own
# obstruction on its layer, and face no obstruction of the top between it and
# the top's die edge. Pins on the notch's edges meet the lane-adaptation block
# itself, by abutment, so its obstruction is their neighbour, not a blocker.
# With the notch alone no other pin can face an obstruction, so the front test
# matters for the top's other keep-outs.
set supply_layer M7
set set_back 0
set supplies {}
set signal_pins {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }

  # Nothing in the notch
  foreach shape $shapes {
    lassign $shape layer rect
    foreach piece $notch {
      if {[overlap_area $rect $piece] > 0} {
        fail notch "pin $name on $layer at [box_text $rect] lies in the notch"
      }
    }
  }

  # Supplies
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies $name [$term getSigType]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    foreach layer $layers {
      if {$layer ne $supply_layer} {
        fail supply "supply pin $name has shapes on $layer, not only on $supply_layer"
      }
    }
    continue
  }
  lappend signal_pins $name

  # Edge
  if {![dict exists $specified $name]} {
    fail edge "pin $name is in the abstract but not in the pin order"
    continue
  }
  set edge [dict get $specified $name]
  set nearest {}
  foreach shape $shapes {
    lassign $shape layer rect
    lassign $rect x0 y0 x1 y1
    foreach segment $edges {
      lassign $segment segment_name facing line low high
      switch $facing {
        north { set gap [expr {$line - $y1}]; set along [expr {min($x1, $high) - max($x0, $low)}] }
        south { set gap [expr {$y0 - $line}]; set along [expr {min($x1, $high) - max($x0, $low)}] }
        east  { set gap [expr {$line - $x1}]; set along [expr {min($y1, $high) - max($y0, $low)}] }
        west  { set gap [expr {$x0 - $line}]; set along [expr {min($y1, $high) - max($y0, $low)}] }
      }
      if {$along > 0 && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $segment_name $gap $facing $line $layer $rect]
      }
    }
  }
  if {$nearest eq ""} {
    fail edge "pin $name faces no edge of the outline, and belongs on $edge"
    continue
  }
  lassign $nearest segment_name gap facing line layer rect
  if {$segment_name ne $edge} {
    fail edge "pin $name lies by edge $segment_name, [um $gap] um in, but belongs on $edge"
    continue
  }

  # Reach from outside
  # The shape and any gap between it and the edge must be clear of the
  # block's own obstruction on the pin's layer. A pin set back from its edge
  # is then reached through the opening that the abstract leaves.
  lassign $rect x0 y0 x1 y1
  switch $facing {
    north { set path [list $x0 $y0 $x1 $line]; set front [list $x0 $line $x1 [expr {$height + $offset}]] }
    south { set path [list $x0 $line $x1 $y1]; set front [list $x0 [expr {-$offset}] $x1 $line] }
    east  { set path [list $x0 $y0 $line $y1]; set front [list $line $y0 [expr {$width + $offset}] $y1] }
    west  { set path [list $line $y0 $x1 $y1]; set front [list [expr {-$offset}] $y0 $line $y1] }
  }
  set covered ""
  foreach entry $obstructions {
    lassign $entry obstruction_layer obstruction
    if {$obstruction_layer eq $layer && [overlap_area $path $obstruction] > 0} {
      set share [expr {100.0 * [overlap_area $rect $obstruction] / [overlap_area $rect $rect]}]
      if {$share > 0} {
        set covered "the block's own obstruction [box_text $obstruction] covers [format %.0f $share]% of its shape"
      } else {
        set covered "the block's own obstruction [box_text $obstruction] fills the gap"
      }
      break
    }
  }
  if {$covered ne "" && $gap > 0} {
    fail reach "pin $name on $layer stands [um $gap] um back from its edge $edge, and $covered"
  } elseif {$covered ne ""} {
    fail reach "pin $name on $layer: $covered"
  } elseif {$gap > 0} {
    incr set_back
  }
  foreach entry $top_obstructions {
    lassign $entry obstruction_layer obstruction owner
    if {[string match notch_* $edge] && $owner eq "the lane-adaptation block"} {
      continue
    }
    if {$obstruction_layer eq $layer && [overlap_area $front $obstruction] > 0} {
      fail reach "pin $name on $layer faces the obstruction of $owner [box_text $obstruction]"
      break
    }
  }
}

foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
    fail supply "the abstract has no $type pin $name"
  }
}
dict for {name edge} $specified {
  if {$name ni $signal_pins} {
    fail edge "pin $name of the pin order is not in the abstract"
  }
}

# Obstructions in the notch
set notch_layers {}
foreach entry $obstructions {
  lassign $entry layer rect
  foreach piece $notch {
    if {[overlap_area $rect $piece] > 0} {
      dict incr notch_layers $layer
      break
    }
  }
}
dict for {layer count} $notch_layers {
  fail notch "$count obstruction shapes on $layer lie in the notch"
}

# Pin table
set table_file [open $::env(TRIAL_PINS)]
set header [gets $table_file]
if {$header ne "edge,order,pin,layer,x_um,y_um"} {
  error "$::env(TRIAL_PINS) starts with '$header'"
}
set tabled {}
while {[gets $table_file line] >= 0} {
  lassign [split $line ,] table_edge order name
  set table_edge [string map {" " _} $table_edge]
  lappend tabled $name
  if {![dict exists $specified $name]} {
    fail table "the pin table lists $name, which the pin order does not place"
  } elseif {$table_edge ne [dict get $specified $name]} {
    fail table "the pin table puts $name on $table_edge, the pin order on [dict get $specified $name]"
  }
}
close $table_file
foreach name $signal_pins {
  if {$name ni $tabled} {
    fail table "pin $name is in the abstract but not in the pin table"
  }
}

# Verdict
set report [open $::env(TRIAL_REPORT) w]
puts $report "outline [um $width] by [um $height], notch [box_text $notch_box], top die $top_width by $top_height"
puts $report "edges [join [lsort -unique [lmap edge $edges {lindex $edge 0}]] {, }]"
puts $report "notch block on [join $block_layers {, }]"
puts $report "[llength $signal_pins] signal pins, [dict size $supplies] supply pins, $set_back set back behind an opening"
foreach failure $failures {
  puts $report "FAIL [lindex $failure 0]: [lindex $failure 1]"
}
close $report

puts "top trial: outline [um $width] by [um $height], notch [box_text $notch_box], [llength $signal_pins] signal pins"
puts "top trial: $set_back signal pins stand back from their edge behind an opening"
set checks {
  notch "nothing of the block in the notch"
  edge "every signal pin on its specified edge"
  reach "every signal pin reachable from outside"
  supply "supply pins on $supply_layer only"
  table "pin table in step with the pin order"
}
foreach {check text} [subst $checks] {
  set found [lsearch -all -inline -index 0 $failures $check]
  if {![llength $found]} {
    puts "top trial: $text: pass"
    continue
  }
  puts "top trial: $text: FAIL, [llength $found] failures"
  foreach failure [lrange $found 0 2] {
    puts "top trial:   [lindex $failure 1]"
  }
}
if {[llength $failures]} {
  puts "TOP TRIAL GEOMETRY FAIL: [llength $failures] failures, all in $::env(TRIAL_REPORT)"
  exit 1
}
puts "TOP TRIAL GEOMETRY PASS"
