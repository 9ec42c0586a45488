# Flat timing of the top with the partitions' own netlists, one mode and corner

source [file join [file dirname [info script]] timing_libraries.tcl]

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set spefs $::env(SPEFS)
set propagated [expr {$::env(CLOCKS) eq "propagated"}]

read_timing_libraries $corner
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier smem_top

# parasitics
# Each partition's file is read under every instance of it, so the four
# bank groups share one.
proc read_parasitics {} {
  read_spef [dict get $::spefs smem_top]
  set instances {}
  foreach instance [get_cells *] {
    set module [get_property $instance ref_name]
    if {[dict exists $::spefs $module] && $module ne "smem_top"} {
      read_spef -path [get_full_name $instance] [dict get $::spefs $module]
      dict lappend instances $module [get_full_name $instance]
    }
  }
  dict for {module spef} $::spefs {
    if {$module ne "smem_top" && ![dict exists $instances $module]} {
      error "no instance of $module for $spef"
    }
  }
  return $instances
}
puts "partitions: [read_parasitics]"

# constraints
# The SDC takes its port budgets from the clock arrivals once a tree is
# built. Its set_load comes after the parasitics, so they are read again to
# time the output ports with that load.
if {$propagated} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# path groups through the inner bank groups
set inner {u_bank_group_1 u_bank_group_2}
group_path -name pass_feedthrough -through [get_pins [lmap group $inner {string cat $group /pass_out*}]]
group_path -name store_feedthrough -through [get_pins [lmap group $inner {string cat $group /st_out*}]]
group_path -name return_chain -through [get_pins [lmap group $inner {string cat $group /chain_in*}]]

# worst slack by group
set rows {}
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    dict set rows [sta::PathEnd_path_group_name $path_end] $delay [get_property $path_end slack]
  }
}

# port paths of every partition instance
# Each partition was closed against one set of port budgets, so the paths
# through the pins of every instance are reported apart, the four bank
# groups' placements each on its own rows.
proc worst_through {pins delay} {
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni {smem_bank_group smem_collector}} {
    continue
  }
  set name [get_full_name $instance]
  foreach direction {input output} label {into from} {
    set pins [get_pins -filter "direction == $direction" $name/*]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(core_clk|scan_en)$}]
    foreach delay {max min} {
      set slack [worst_through [get_pins $pins] $delay]
      if {$slack ne ""} {
        dict set rows "$label $name" $delay $slack
      }
    }
  }
}

set stream [open $::env(ROWS) w]
foreach group [lsort [dict keys $rows]] {
  set setup [expr {[dict exists $rows $group max] ? [format %.1f [dict get $rows $group max]] : "-"}]
  set hold [expr {[dict exists $rows $group min] ? [format %.1f [dict get $rows $group min]] : "-"}]
  puts $stream [format "%-6s %-5s %-18s %10s %10s" $mode $corner $group $setup $hold]
}
close $stream

report_checks -path_delay max -group_path_count 1 -format full_clock -fields {fanout cap slew} > $::env(PATHS)
report_checks -path_delay min -group_path_count 1 -format full_clock -fields {fanout cap slew} >> $::env(PATHS)
report_parasitic_annotation >> $::env(PATHS)
