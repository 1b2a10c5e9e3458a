# Lane global route

# Keep the span merger's padding
source [file join [file dirname [info script]] merger_room.tcl]

# Give M5 and M6 more of their tracks
# The sort buffers' read data leave SB0 and SB1 on their west edges and
# cross SB1 to the span merger on M6, the one horizontal layer over the
# SRAMs, then turn down past SB1's south-east corner on M5. With the lower
# layers' quarter held back on M5 and M6, the 66% outline overflowed there
# by 6 tracks, and still by 4 on M6 at a tenth, where the straps already
# take M6 tracks. Detailed routing of that layout had no violation, so M6
# is given all its free tracks.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
