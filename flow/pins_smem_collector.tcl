# Collector pins

# Both side edges carry the store beat out and the merged return in, at the
# heights of the bank groups' pins across the channel, under the band plan
# in the band above the SRAMs.
set north_band [list 0.6 [expr {$collector_height - 0.6}]]
set side_order {}
for {set slot 0} {$slot < 32} {incr slot} {
  for {set bit [expr {32 * $slot}]} {$bit < 32 * $slot + 32} {incr bit} {
    lappend side_order st $bit ret $bit
  }
  lappend side_order ret [expr {1024 + $slot}]
}
if {$band_plan && $band_pins ne "spread"} {
  set sites [band_pin_sites [expr {[llength $side_order] / 2}]]
} else {
  set sites [side_pin_sites $die_height {*}$north_band [expr {[llength $side_order] / 2}] {M2 M4 M6}]
}
foreach {bus bit} $side_order site $sites {
  lassign $site depth layer
  side_pin "${bus}_west\[$bit\]" west $layer $depth
  side_pin "${bus}_east\[$bit\]" east $layer $depth
}

# The north edge carries store data and writeback lane by lane, with the
# lanes in the order of the SRAM columns below (lanes 8q + r grouped by
# r / 2), and the handshakes in the middle.
set north_ports {}
for {set group 0} {$group < 4} {incr group} {
  if {$group == 2} {
    lappend north_ports st_valid st_ready wb_valid wb_ready wb_last wb_beat\[0\] wb_beat\[1\]
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend north_ports "wb_tag\[$bit\]"
    }
  }
  for {set q 0} {$q < 4} {incr q} {
    foreach r [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
      set lane [expr {8 * $q + $r}]
      for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend north_ports "st_data\[$bit\]" "wb_data\[$bit\]"
      }
      lappend north_ports "wb_mask\[$lane\]"
    }
  }
}
set sites [end_pin_sites 1.0 [expr {$die_width - 1.0}] [llength $north_ports] {M3 M5}]
foreach port $north_ports site $sites {
  lassign $site x layer
  end_pin $port north $layer $x
}

# The south edge faces the top core: metadata, the store and slot pulses,
# and the clock, reset and scan ports in the middle.
set south_ports {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south_ports "meta\[$bit\]"
}
lappend south_ports st_pushed slot_free core_rst_n core_clk scan_en
for {set chain 0} {$chain < [level_setting $level chains]} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set bit 64} {$bit < 127} {incr bit} {
  lappend south_ports "meta\[$bit\]"
}
set sites [end_pin_sites 5.0 [expr {$die_width - 5.0}] [llength $south_ports] {M5}]
foreach port $south_ports site $sites {
  lassign $site x layer
  end_pin $port south $layer $x
}
