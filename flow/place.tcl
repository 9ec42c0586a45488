# Placement: timing-driven global placement, repair and legalization

source [file join [file dirname [info script]] kit.tcl]
load_stage scan

# Repairs take LVT and RVT cells only, so that the SLVT share of the
# synthesized netlist can only fall.
set_dont_use {*_ASAP7_75t_SL}

global_placement -timing_driven -density [level_setting $level density]

# Long routes, such as the pass status between the top core and the west
# end, get repeaters at least every 60 um.
estimate_parasitics -placement
repair_design -max_wire_length 60
detailed_placement -report_file_name $out_dir/unplaced.rpt
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3

save_stage placed
