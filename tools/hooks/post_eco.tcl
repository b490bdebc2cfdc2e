# ============================================================================
# post_eco.tcl : after the test-mode hold repair (laypnr)
# ============================================================================

# finish_route mends the markers that the incremental route left. The
# count that remains, in markers_left, fails the stage unless the level's
# routing row is open.
set markers_left [finish_route]
puts "post_eco: $markers_left router markers left"
