# Timing views of a routed partition, one corner a session

set view $::env(VIEW)
set ::env(CORNERS) $view
source [file join [file dirname [info script]] corners.tcl]

# timing view
# Only this corner's libraries are loaded, because a session with several
# gives every view the slow corner's clock-to-output. The SDC leaves out
# its driving cell, which would otherwise be counted into every arc.
set ::timing_view 1
set ::clock_tree_built 1
load_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency
report_corners $view
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
