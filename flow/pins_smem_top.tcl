# Top pins

# Store data and writeback leave the north edge straight above the
# collector's own pins, on the same layers, so their routes are plain
# verticals through the north margin.
set collector_x [microns [[[$block findInst u_collector] getBBox] xMin]]
set collector_order [open $::env(PNR_ROOT)/smem_collector/pin_order.csv]
gets $collector_order
while {[gets $collector_order line] >= 0} {
  lassign [split $line ,] port edge layer x y
  if {$edge eq "north"} {
    end_pin $port north $layer [expr {$collector_x + $x}]
  }
}
close $collector_order

# Requests and fills enter on the south edge under the top core, lane by
# lane, with the clock and reset in the middle.
set south_ports {req_valid req_ready req_op req_signed req_space}
foreach {bus width} {req_size 3 req_tag 16} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_ports "$bus\[$bit\]"
  }
}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend south_ports "req_mask\[$lane\]"
  for {set bit [expr {15 * $lane}]} {$bit < 15 * $lane + 15} {incr bit} {
    lappend south_ports "req_addr\[$bit\]"
  }
}
lappend south_ports core_clk core_rst_n fill_valid fill_ready
for {set bit 0} {$bit < 10} {incr bit} {
  lappend south_ports "fill_addr\[$bit\]"
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend south_ports "fill_data\[$bit\]"
}
set top_core_box [[$block findInst u_collector] getBBox]
set sites [end_pin_sites [expr {$collector_x + 1.0}] [expr {[microns [$top_core_box xMax]] - 1.0}] \
  [llength $south_ports] {M3 M5}]
foreach port $south_ports site $sites {
  lassign $site x layer
  end_pin $port south $layer $x
}

# The AHB-Lite slave, the pass status and the scan ports are on the west
# edge, beside the west end.
set west_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq "" && [regexp $west_end_ports [$bterm getName]]} {
    lappend west_ports [$bterm getName]
  }
}
set west_ports [lsort -dictionary $west_ports]
set partition_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set south_margin [microns [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]]
set north_margin [expr {$die_height - [microns [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]]}]
set sites [side_pin_sites $die_height [expr {$north_margin + 1.0}] [expr {$die_height - $south_margin - 1.0}] \
  [llength $west_ports] {M4 M6}]
foreach port $west_ports site $sites {
  lassign $site depth layer
  side_pin $port west $layer $depth
}

foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq ""} {
    error "port [$bterm getName] has no place on the top's edges"
  }
}
