# ============================================================================
# post_eco.tcl : after the test-mode hold repair (laypnr)
# ============================================================================

# finish_route mends the markers that the incremental route left
set markers_left [finish_route]
puts "post_eco: $markers_left router markers left"
