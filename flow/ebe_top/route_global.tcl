# Top global route

# Give the horizontal layers more of their tracks
# The spine is 25 um high and carries the record stream, the lane FIFOs and
# their lanes' pins east and west on M2, M4 and M6, the only horizontal
# signal layers. With a quarter of each held back, global routing
# overflowed by 207 tracks at the columns' pin rows, while detailed routing
# of that layout left no violation. At a tenth, M4 still overflowed by 2
# tracks at one edge, so it keeps back a twentieth.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10

# Route the clock trees' inner nets on M4 to M7
# The clock gates of a column's lane FIFO stand together in the spine. With
# their inner nets on M5 to M7, M6 was their one horizontal layer, and M6
# edges beside lane 4's FIFO clock gates ended 3 to 15 tracks over, each
# with free tracks, as the span ports' gates moved the placement a little.
# With M4 open to them as well, both grades end with no overflow. Leaf nets
# stay on the signal layers, where the registers' pins are.
set_routing_layers -signal M2-M7 -clock M4-M7
