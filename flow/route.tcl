# Routing: global route, antennas, fill and decap, detailed route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage cts

set top_layer [level_setting $level max_layer]

# global route
# The feedthroughs and the read crossbar fill M2 to M6 across the SRAM
# band, where only M5 and M6 pass over the SRAMs. At the platform's 0.25 on
# every layer, 3,884 nets crossed a cut through the bank row that had 3,160
# tracks, so the reserve is cut to what pin access on M2 needs.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-$top_layer 0.05
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

# No repair on the global routes: with setup missed by over a tenth of the
# period it has ended the detailed route early, so the routes are only
# timed here.
estimate_parasitics -global_routing
report_corners "global route"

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
set_thread_count $::env(THREADS)
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
global_connect

# The routed database is saved before extraction, which drops the
# router's patches.
save_stage final

# routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_corners "routed"
report_wire_length -summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
