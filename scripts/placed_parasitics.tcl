# Wire parasitics of a placed level, estimated from placement, as SPEF

source [file join [file dirname [info script]] timing_libraries.tcl]

read_timing_libraries slow
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one set of wire values, so the file serves both corners.
estimate_parasitics -placement -spef_file $::env(SPEF)

# Cell names of the netlist hold slashes (u_core_reset/stage_1), which the
# reader would take for hierarchy. A bar as divider keeps them whole.
set stream [open $::env(SPEF)]
set text [read $stream]
close $stream
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  error "no divider line in $::env(SPEF)"
}
set stream [open $::env(SPEF) w]
puts -nonewline $stream $text
close $stream
