# Clock tree, timing repair behind it, and legalization

source [file join [file dirname [info script]] corners.tcl]
load_stage placed

estimate_parasitics -placement
report_corners placed

# tree
# CTS_ARGS carries the tree builder's own options, such as a skew bound.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
# A level with a trunk of its own builds its tree in its own script.
set tree_script [file join $flow_dir cts_$level.tcl]
if {[file exists $tree_script]} {
  source $tree_script
} else {
  clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L {*}$cts_args
}
report_cts

# macro clock pins
# The tree builder balances the SRAMs' clock pins with the flops on the same
# tree, so they stay on it. Taking them off and hanging them on a register
# leaf afterwards left them 100 to 200 ps late, because most flops sit
# behind clock gates and the few ungated leaves are far from the SRAMs.
proc report_macro_clocks {} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend registers $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[llength [get_property $pin clocks]]} {
        lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
      }
    }
  }
  set offsets [lsort -real $offsets]
  puts [format "%d macro clock pins from %.1f to %.1f ps off the registers' mean of %.1f ps" \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean]
}

# port budgets behind the tree
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_macro_clocks
report_corners "tree built"

# repair
# Port buffers stay, as every port that switches needs one.
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal

# Hold aims 10 ps past zero, which covers the 4 to 6 ps that flat timing
# finds on top of the block alone. At 20 ps the collector took 6,900 hold
# buffers, as the tree's derated spread reaches every flop-to-flop path.
# HB delay cells are freed for it, since the SRAM inputs need about 50 ps.
# The flow times the scan inputs at their functional budget with scan_en
# free, so the first flop of a chain may have no setup to give its hold
# buffer. Hold wins there, as shift runs at a tenth of the clock.
# Port buffers are held as they are, because hold repair otherwise sizes
# them down into delay cells, which then cannot drive the port's wire (the
# collector's port buffers broke the slew and load limits so).
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set port_buffers [get_cells -quiet port_buffer_*]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
repair_timing -hold -hold_margin 10 -allow_setup_violations
if {[llength $port_buffers]} {
  unset_dont_touch $port_buffers
}
report_macro_clocks
report_corners "repaired"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "legalized"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2

save_stage cts
