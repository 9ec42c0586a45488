# Route hook: the router's full means for a detailed route that does not
# close at once, sourced by the flow's route stage in place of its own
# detailed route when ROUTE_HOOK names this file.
#
# - every round the router allows (64), with off-track spreading, under a
#   wall-time limit of ROUTE_TIME_LIMIT seconds (default 5,400) for the
#   whole stage;
# - further calls from the wires left, each with a seed of its own, while
#   a call leaves fewer markers than the one before and time is left: the
#   router stops a call whose count falls too slowly and says that a
#   further call may close the route;
# - a route is ended early by creating the file route.stop in the stage's
#   folder;
# - then the router's command that mends the markers left on a routed
#   design, and a count of what is left, written as the stage's marker
#   report.
# The log keeps the markers by layer after every round.

set limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne "" ? $::env(ROUTE_TIME_LIMIT) : 5400}]
set end [expr {[clock seconds] + $limit}]
file delete $out_dir/route.stop
puts "route hook: 64 rounds, off-track spreading, limit $limit s"

set call 0
set left -1
while {1} {
  set remaining [expr {$end - [clock seconds]}]
  detailed_route -output_drc $out_dir/route_drc_rounds.rpt -verbose 1 -droute_end_iter 64 -spread_off_track \
    -droute_time_limit $remaining -droute_stop_file $out_dir/route.stop -or_seed $call
  set count [detailed_route_num_drvs]
  puts "route hook: call $call (seed $call) leaves $count markers"
  if {$count == 0 || ($left >= 0 && $count >= $left) || [file exists $out_dir/route.stop]} {
    break
  }
  if {$end - [clock seconds] < 120} {
    puts "route hook: time limit reached"
    break
  }
  set left $count
  incr call
}

set left [finish_route -verbose]
puts "route hook: finish_route leaves $left markers"
detailed_route -check_only -output_drc $out_dir/route_drc.rpt -verbose 1
