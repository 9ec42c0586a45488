# Routed timing, timing view and parasitics of a level, one corner a session

# Only this corner's libraries are loaded, because a session with several
# gives every view the slow corner's clock-to-output. The SDC leaves out
# its driving cell, which would otherwise be counted into every arc.
set view $::env(VIEW)
set ::env(CORNERS) $view
source [file join [file dirname [info script]] corners.tcl]
set ::timing_view 1
set ::clock_tree_built 1
load_routed final

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold
# the same values. Cell names hold slashes (u_sram/u_ram), which a reader
# takes for hierarchy while the slash is the divider, so the file names a
# bar instead.
set spef $out_dir/${level}_$view.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
set stream [open $spef r+]
set at [string first "\n*DIVIDER /" [read $stream 4096]]
if {$at < 0} {
  error "no divider line in $spef"
}
seek $stream [expr {$at + 10}]
puts -nonewline $stream |
close $stream

# timing view
# The port budgets count from the registers' mean clock arrival, which is
# the insertion delay that the next level sees at the clock pin.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "mean clock arrival, %s %s: %.1f ps" $name $view [mean_clock_arrival $name]]
}
report_clock_latency -include_internal_latency
report_clock_skew
report_clock_skew -hold
report_corners "routed $view"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
set lib $out_dir/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $lib

# clock tree arcs
# The model writer picks a clock's earliest and latest sink by its whole
# latency, a partition's own clock tree arc included, but writes only the
# part up to that sink's pin. At the top the latest sink is the collector's
# clock pin, so max_clock_tree_path came out below min. Both arcs are
# rewritten with the whole latency, timed as the writer times the model,
# without derates.
unset_timing_derate
with_output_to_variable report {report_clock_latency -include_internal_latency -digits 5}
set latency {}
foreach line [split $report \n] {
  regexp {^Clock (\S+)$} $line -> clock
  regexp {^(rise|fall) -> (rise|fall)$} $line -> from to
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    dict set latency $clock $from,$to [list $early $late]
  }
}

set clock_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latency $name]} {
    error "no clock latency found for $name"
  }
  foreach source [get_property $clock sources] {
    dict set clock_pins [get_full_name $source] $name
  }
}

set stream [open $lib r]
set lines [split [read $stream] \n]
close $stream
set rewritten {}
set pin ""
set arc ""
set index -1
foreach line $lines {
  incr index
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set arc ""
  }
  regexp {timing_sense : (\w+)_unate;} $line -> sense
  regexp {timing_type : (\w+);} $line -> arc
  regexp {(cell_rise|cell_fall)\(} $line -> table
  if {![dict exists $clock_pins $pin] || $arc ni {min_clock_tree_path max_clock_tree_path}
      || ![regexp {values\("([^"]+)"\)} $line -> old]} {
    continue
  }
  set name [dict get $clock_pins $pin]
  set to [expr {$table eq "cell_rise" ? "rise" : "fall"}]
  set from $to
  if {$sense eq "negative"} {
    set from [expr {$to eq "rise" ? "fall" : "rise"}]
  }
  if {![dict exists $latency $name $from,$to]} {
    error "$lib: $pin $arc $table has no latency $from -> $to of $name"
  }
  set new [lindex [dict get $latency $name $from,$to] [expr {$arc eq "max_clock_tree_path"}]]
  lset lines $index [string map [list "\"$old\"" "\"$new\""] $line]
  dict lappend rewritten $pin $arc
  puts [format "%s %s %s, %s: %.1f ps written, %.1f ps measured" $pin $arc $table $view $old $new]
}
dict for {pin name} $clock_pins {
  if {![dict exists $rewritten $pin] || [llength [lsort -unique [dict get $rewritten $pin]]] != 2} {
    error "$lib: no min and max clock tree arcs of $pin to rewrite"
  }
}
set stream [open $lib w]
puts -nonewline $stream [join $lines \n]
close $stream
