# Hold at the fast corner alone on a routed level, read with given
# parasitics, at the endpoints that a list names: one line each,
# "HOLD <endpoint> <slack in ns>". scripts/hold_compare.py writes the list
# from the sign-off command's timing table and compares the two.
set ::env(CORNERS) fast
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
load_stage $::env(STAGE)
read_spef -corner fast $::env(HOLD_SPEF)
set stream [open $::env(ENDPOINTS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
foreach name $names {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    error "no pin $name in the layout"
  }
  # slack in the session's units (ps here), written in ns
  puts "HOLD $name [expr {[get_property $pin slack_min] * [sta::time_ui_sta 1.0] * 1e9}]"
}
