# cuc routing settings, for the global routing stage

# M4 and M6 carry the buses past the keep-out, through the gap north of it and the band south of
# it, where they overflowed at the stock adjustment. They give up fewer of their tracks.
foreach layer {M4 M6} {
    set_global_routing_layer_adjustment $layer $::env(HORIZONTAL_LAYER_ADJUSTMENT)
}
