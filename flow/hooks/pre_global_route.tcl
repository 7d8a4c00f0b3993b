# Routing resources

# Keep two fifths of Metal2 and a fifth of Metal3 free of global routes,
# because the cells' pins crowd them and the detailed router needs the
# room. Metal4 and Metal5 keep all their tracks for the channels between
# the macros, the die's edges beside them and the buses over them.
set ::routing_reserve [dict create Metal2 0.4 Metal3 0.2 Metal4 0.0 Metal5 0.0]
dict for { layer share } $::routing_reserve {
  set_global_routing_layer_adjustment $layer $share
}
