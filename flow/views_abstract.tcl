# LEF abstract of the final database

read_db $::env(VIEW_DATABASE)

# The block's own shapes are grown until they all but close M1 to M7 over the
# block, while M8 and M9 stay open for the top's grid. -bloat_occupied_layers
# would block M8 and M9 over the whole block as well.
write_abstract_lef -bloat_factor 200 $::env(VIEW_LEF)
