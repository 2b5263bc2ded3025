read_db $::env(VIEW_FROM)

# the top routes over the slice only on layers that the slice leaves free
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
