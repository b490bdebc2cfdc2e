# ============================================================================
# shiraz_bdp_views.sdc : top-level constraints for writing timing views
# ============================================================================

# The functional constraints without set_driving_cell, as for the tile's
# views. Write each corner's view in a session of its own.
set top_views 1
source [file join [file dirname [info script]] shiraz_bdp_func.sdc]
