# Routing: global route, antennas, fill and decap, detailed route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage cts

set top_layer [level_setting $level max_layer]

# global route
# The platform's reserve of 0.25 holds on every layer. Across the bank row
# and the collector's SRAM columns the horizontal layers are short by
# seven to eight tracks a crowded gcell whatever the reserve, as M2, M4
# and M6 cannot carry the partitions' east-west wiring. A reserve of 0.05 only packed more wire into
# those places (45,478 and 56,448 gcell edges short, against 44,976 and
# 54,662 at 0.25) and cost 30 to 65 ps of slack at the slow corner.
set_global_routing_layer_adjustment M2-$top_layer 0.25
set route_rounds 6
set route_script [file join $flow_dir route_$level.tcl]
if {[file exists $route_script]} {
  source $route_script
}
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
# Under a route hook the global routes are also written out, for the
# demand figures of the height study.
set route_hook [expr {[info exists ::env(ROUTE_HOOK)] ? $::env(ROUTE_HOOK) : ""}]
if {$route_hook ne ""} {
  write_guides $out_dir/route.guide
}

# No repair on the global routes in release 1.x: with setup missed by over
# a tenth of the period it ended the detailed route early, so the routes
# are only timed here (the band plan repairs them below).
estimate_parasitics -global_routing
report_corners "global route"

# A trial of the band plan stops here (ROUTE_STOP = global): it is judged by
# the global routes, their demand across the cuts and their timing.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  write_guides $out_dir/global.guide
  report_checks -path_delay max -group_path_count 5
  save_stage global
  exit
}

# Under the band plan the partitions' setup is repaired on the global
# routes. At +30.8% the bank group left the tree at -53.9 ps on wires
# estimated from the placement and read -209.9 ps on its global routes,
# where the store inputs' nets, which feed the feedthrough and the write
# crossbars of both halves, run long in the north band; the routed ECO then
# only resized (-153.8 ps, run 1003). The crossbars' AND-OR gates keep the
# placement's free site on either side.
if {$band_plan} {
  if {$level eq "smem_bank_group"} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(AO|OA|AOI|OAI)[0-9]+x} [$master getName]]} {
          lappend padded [$master getName]
        }
      }
    }
    set_placement_padding -masters $padded -left 1 -right 1
  }
  # A repair hook (REPAIR_HOOK) may set the router's own repair settings.
  if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
  }
  # As after the tree, port buffers may be sized but not removed.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  if {$route_hook ne ""} {
    write_guides $out_dir/route.guide
  }
  estimate_parasitics -global_routing
  report_corners "global route, repaired"
  if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "repaired"} {
    report_checks -path_delay max -group_path_count 5
    save_stage repaired
    exit
  }
}

# antennas
# The kit's LEF has no antenna rules and no diode, so the check finds
# nothing today. Bridges would repair what a later LEF adds.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only -ratio_margin 10
  check_antennas
}

# fill and decap
# Decap and filler cells go in before detailed routing, so that the router
# keeps its wires clear of their metal, and every row is closed. Each gap
# takes the threshold implant of its neighbours.
filler_placement {
  DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
}
global_connect
check_placement

# detailed route
# Neither partition can close on its floorplan, so the router is held to
# six rounds and the violations it leaves are kept. On the current
# floorplans both stop after the first pass, in under three minutes. A
# level's hook may allow more rounds.
# A route hook (ROUTE_HOOK) may take the detailed route over with the
# router's own means; it writes the same report.
set_thread_count $::env(THREADS)
if {$route_hook ne ""} {
  source $route_hook
} else {
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_rounds
}
check_antennas -report_file $out_dir/antenna.rpt
global_connect
report_wire_length -summary

# Routed timing is read with each timing view, from the DEF.
save_stage routed
