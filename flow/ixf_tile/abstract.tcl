# Tile abstract for the top: pins, supply pins and blocked layers
read_db $::env(IXF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(IXF_LEF)
