# Read-back of the block abstract, as the top will read it

# The platform's technology LEF has its OVERLAP layer commented out, and the
# reader drops an OVERLAP shape on an unknown layer with only a warning. We
# read a copy with the layer restored, as the top must.
set tech_file [open $::env(TECH_LEF)]
set tech [read $tech_file]
close $tech_file
regsub -all -line {^#(\s*(LAYER OVERLAP|TYPE OVERLAP ;|END OVERLAP)\s*)$} $tech {\1} tech
if {![regexp -line {^\s*LAYER OVERLAP\s*$} $tech]} {
  error "$::env(TECH_LEF) has no OVERLAP layer to restore"
}
set tech_copy [file join $::env(VIEW_WORK) tech_overlap.lef]
set tech_file [open $tech_copy w]
puts -nonewline $tech_file $tech
close $tech_file

read_lef $tech_copy
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) has no macro $::env(DESIGN_NAME)"
}

# Summary
set report [open $::env(VIEW_READ_REPORT) w]
puts $report "macro [$master getName] [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]]"
puts $report "pins [llength [$master getMTerms]]"
set counts {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr counts $layer
  if {$layer eq "OVERLAP"} {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    puts $report "overlap box $corners"
  }
}
set polygons [lmap polygon [$master getPolygonObstructions] {[$polygon getTechLayer] getName}]
puts $report "polygons $polygons"
dict for {layer count} $counts {
  puts $report "obstructions $layer $count"
}
close $report

if {![dict exists $counts OVERLAP] || "OVERLAP" ni $polygons} {
  error "the OVERLAP outline did not come through the read-back"
}
