# Route hook: the router's full means for a detailed route that does not
# close at once, sourced by the flow's route stage in place of its own
# detailed route when ROUTE_HOOK names this file.
#
# - every round the router allows (64), with off-track spreading, under a
#   wall-time limit of ROUTE_TIME_LIMIT seconds (default 5,400); a route
#   whose marker count has stopped falling is ended early by creating the
#   file route.stop in the stage's folder;
# - then the router's command that mends the markers left on a routed
#   design;
# - then a count of what is left, written as the stage's marker report.
# The log keeps the markers by layer after every round.

set limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne "" ? $::env(ROUTE_TIME_LIMIT) : 5400}]
file delete $out_dir/route.stop
puts "route hook: 64 rounds, off-track spreading, limit $limit s"
detailed_route -output_drc $out_dir/route_drc_rounds.rpt -verbose 1 -droute_end_iter 64 -spread_off_track \
  -droute_time_limit $limit -droute_stop_file $out_dir/route.stop
set left [finish_route -verbose]
puts "route hook: finish_route leaves $left markers"
detailed_route -check_only -output_drc $out_dir/route_drc.rpt -verbose 1
