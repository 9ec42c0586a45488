# Routed timing and timing views of a partition, one corner a session

set view $::env(VIEW)
set ::env(CORNERS) $view
source [file join [file dirname [info script]] corners.tcl]

# timing view
# Only this corner's libraries are loaded, because a session with several
# gives every view the slow corner's clock-to-output. The SDC leaves out
# its driving cell, which would otherwise be counted into every arc.
set ::timing_view 1
set ::clock_tree_built 1
load_routed final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_corners "routed $view"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
