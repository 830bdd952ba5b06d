# After global placement

# The channel blockages only steer the global placer. Detailed placement
# would count the taps under them as misplaced, so they go now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Netlist for equivalence checking, without the taps
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_3_place_gp.v

# Spare cells
source [file join [file dirname [file normalize [info script]]] spares.tcl]
