# Bank-group pins

# The edge that faces the centre (east, before mirroring) carries st_in and
# ret_out over the band beside the collector (under the band plan, over the
# band above the banks), slot by slot with the two
# buses interleaved bit by bit, and pass_in over the pass band. The far edge
# carries st_out, chain_in and pass_out at exactly the same heights, so the
# groups and the collector line up across every channel.
set north_band [list 0.6 [expr {$collector_height - 0.6}]]
set pass_band [list [expr {$collector_height + 0.6}] [expr {$group_height - 0.6}]]

set north_order {}
for {set slot 0} {$slot < 32} {incr slot} {
  for {set bit [expr {32 * $slot}]} {$bit < 32 * $slot + 32} {incr bit} {
    lappend north_order st $bit ret $bit
  }
  lappend north_order ret [expr {1024 + $slot}]
}
if {$band_plan && $band_pins ne "spread"} {
  set sites [band_pin_sites [expr {[llength $north_order] / 2}]]
} else {
  set sites [side_pin_sites $die_height {*}$north_band [expr {[llength $north_order] / 2}] {M2 M4 M6}]
}
foreach {bus bit} $north_order site $sites {
  lassign $site depth layer
  if {$bus eq "st"} {
    side_pin "st_in\[$bit\]" east $layer $depth
    side_pin "st_out\[$bit\]" west $layer $depth
  } else {
    side_pin "ret_out\[$bit\]" east $layer $depth
    side_pin "chain_in\[$bit\]" west $layer $depth
  }
}

set pass_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {pass_in*}]]
set sites [side_pin_sites $die_height {*}$pass_band $pass_bits {M4 M6}]
for {set bit 0} {$bit < $pass_bits} {incr bit} {
  lassign [lindex $sites $bit] depth layer
  side_pin "pass_in\[$bit\]" east $layer $depth
  side_pin "pass_out\[$bit\]" west $layer $depth
}

# The clock, reset, straps and scan ports sit together in the middle of the
# south edge, under the clock trunk in the top's south margin.
set south_ports {core_clk core_rst_n scan_en group_id[0] group_id[1]}
for {set chain 0} {$chain < [level_setting $level chains]} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {$die_width / 2}]
set sites [end_pin_sites [expr {$middle - 4}] [expr {$middle + 4}] [llength $south_ports] {M5}]
foreach port $south_ports site $sites {
  lassign $site x layer
  end_pin $port south $layer $x
}
