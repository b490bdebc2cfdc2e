# ============================================================================
# post_route.tcl : after detailed routing (laypnr)
# ============================================================================

# finish_route mends the markers that detailed_route left and opens wire
# loops. The count that remains, in markers_left, fails the stage unless
# the level's routing row is open.
set markers_left [finish_route]
puts "post_route: $markers_left router markers left"

# Setup and hold on extracted wires, rerouting each round, to the
# level's margins. Every net is extracted exactly: the default prices only
# a sample, which read hold 20 ps better than the final extraction.
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]

# Hold buffers that a remaining setup miss no longer needs go out, and
# their nets, whose detailed wires the removal dropped, are wired again.
# No hold repair follows, because a second repair here padded 112 more
# endpoints, so the removal keeps the hold margin at every corner itself.
if {[trade_hold_for_setup $::route_hold_margin] > 0} {
  detailed_route -droute_end_iter $::route_end_iter -verbose 1
}
set markers_left [finish_route]
puts "post_route: $markers_left router markers left after timing repair"
