# ECO: timing repair on the routed layout
# A level whose route closes gets its last setup and hold misses repaired
# on the routed database, with parasitics extracted from its wires: sizing,
# buffering and swaps to faster cells within the SLVT share. Only the
# changed nets are routed again. A level whose route does not close (the
# release's partitions, design review row 20) is passed on as it is, because
# the router rests on it and would not route the changes.

# Under the band plan a partition's ECO loads the slow corner alone. With
# both loaded, the repair also padded hold at the fast corner, whose port
# budgets this session misreads: three hold cells on a scan input took the
# collector's chain heads 70 ps past setup (run 1003). Hold is the next
# stage's, on the fast corner alone.
if {[info exists ::env(BAND_PLAN)] && $::env(BAND_PLAN) eq "1" && $::env(LEVEL) ne "smem_top"} {
  set ::env(CORNERS) slow
}
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage routed

set top_layer [level_setting $level max_layer]
set eco_levels {smem_top}
# Under the band plan the partitions' routes close, so they are repaired too.
if {$band_plan} {
  lappend eco_levels smem_bank_group smem_collector
}
if {$level ni $eco_levels} {
  puts "ECO: none for $level"
  save_stage eco
  exit
}

# Under the band plan the partitions' repair times the routed wires: the
# extraction goes to the timer (-for_timing). Without it the repair timed
# the bank group on wires estimated from the placement, read 2,790 ends
# short where the routed wires left a few, and resized 9,052 cells, whose
# new routes then left 28 shorts (run 1003).
set partition_eco [expr {$band_plan && $level ne "smem_top"}]
if {$partition_eco} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_corners "routed"


# repairs
# The port buffers stay as they are (see cts.tcl), and so does the clock
# trunk. Hold is left to the next stage, which times the fast corner alone
# (hold.tcl), because this session's fast corner misreads the port budgets.
set_global_routing_layer_adjustment M2-$top_layer 0.25
remove_fillers
global_route -start_incremental

# The hold cells between a scan input and its chain's head come out, and the
# hold stage puts back what the fast corner needs. The tree's stage padded
# these paths for both corners at once, whose port budgets it misreads, and
# three cells there took the collector's heads 86 ps past setup (run 1003).
if {$partition_eco} {
  set scan_hold {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match port_buffer_* $name] || [regexp {^hold[0-9]+$} $name]} {
          if {[regexp {^hold[0-9]+$} $name]} {
            lappend scan_hold $name
          }
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  puts "ECO: [llength $scan_hold] hold cells between scan inputs and chain heads taken out"
  if {[llength $scan_hold]} {
    remove_buffers {*}$scan_hold
  }
}
# A repair hook (REPAIR_HOOK) may set the router's own repair settings for
# the band plan's partitions, as on their global routes.
if {$partition_eco && [info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set held [get_cells -quiet {port_buffer_* trunk_*}]
if {[llength $held]} {
  set_dont_touch $held
}
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal
detailed_placement
check_placement
global_route -end_incremental

# fill and route
filler_placement {
  DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
}
global_connect
check_placement
set_thread_count $::env(THREADS)
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1 -droute_end_iter 24
if {[llength $held]} {
  unset_dont_touch $held
}

if {$partition_eco} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_corners "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
save_stage eco
