# ============================================================================
# bdp_tile_views.sdc : tile constraints for writing timing views
# ============================================================================

# The functional constraints without set_driving_cell. A view written with
# the driver counts its delay (about 25 ps) into every arc, which hides hold
# misses at the top. Write each corner's view in a session of its own.
set tile_views 1
source [file join [file dirname [info script]] bdp_tile_func.sdc]
