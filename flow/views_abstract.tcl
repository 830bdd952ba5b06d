# LEF abstract of the final database

read_db $::env(VIEW_DATABASE)

# The block's own shapes are grown until they all but close M1 to M7 over the
# block, while M8 and M9 stay open for the top's grid. -bloat_occupied_layers
# would block M8 and M9 over the whole block as well.
write_abstract_lef -bloat_factor 200 $::env(VIEW_LEF)

# Shapes as drawn
# The grown obstruction also covers the signal pins. The outline step cuts an
# opening from each pin to its edge and needs the block's real metal there, so
# that another net's wire on the next track stays obstructed.
write_abstract_lef -bloat_factor 0 $::env(VIEW_REAL_LEF)
