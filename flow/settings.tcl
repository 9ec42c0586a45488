# Level settings, read by every stage and by the floorplan check

set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# targets
set max_chain_length 800
set max_slvt_share 0.35
set max_channel 12.0

# outlines
# Rows (0.27 um) and the M4 and M6 tracks (0.048 and 0.064 um) come back in
# step every 8.64 um. The collector is four such steps shorter than a bank
# group, so the two share their north edge with rows and tracks in step, and
# the top core below the collector is 34.56 um tall.
set die_margin 1.08
set base_group_height 126.09
set core_band 34.56
set base_collector_height [expr {$base_group_height - $core_band}]

# taller outline
# The derivative SMEM-T (HEIGHT_STEPS set) grows the partitions and the die
# by whole 2.16 um steps (eight rows, 45 M4 tracks) and keeps every width:
# the partitions' and the die's widths are still derived from the heights
# above. The banks and the collector's SRAMs keep their distance from the
# south edge, so the added height is all north of them.
set height_step 2.16
set height_steps [expr {[info exists ::env(HEIGHT_STEPS)] && $::env(HEIGHT_STEPS) ne "" ? $::env(HEIGHT_STEPS) : 0}]
if {![string is integer -strict $height_steps] || $height_steps < 0} {
  error "HEIGHT_STEPS must be a whole number of steps, not '$height_steps'"
}
set group_height [expr {$base_group_height + $height_steps * $height_step}]
set collector_height [expr {$group_height - $core_band}]

# levels
# Partitions buffer every port in placement. The top's ports are handled by
# its own placement step.
# A bank group draws every other pair of M6 straps: its drop is well inside
# its share, and M6 is its most crowded layer.
dict set levels smem_bank_group {
  utilization 0.48 chains 4 max_layer M6 density 0.55 macro fakeram7_256x32 port_buffers 1
  m6_strap_step 2
}
dict set levels smem_collector {
  utilization 0.52 chains 12 max_layer M6 density 0.60 macro fakeregfile_64x64 port_buffers 1
  m6_strap_step 1
}
dict set levels smem_top {
  chains 9 max_layer M7 density 0.70 port_buffers 0
}
dict set levels smem_bank_group height $group_height
dict set levels smem_collector height $collector_height
dict set levels smem_bank_group base_height $base_group_height
dict set levels smem_collector base_height $base_collector_height

proc level_setting {level name} {
  return [dict get $::levels $level $name]
}

# west end
# The west end of the top holds the AHB-Lite slave and its registers, the
# fabric side of the counter crossings and the pass-status register, known by
# their registers' names, and the ports of the west edge.
set top_margin 5.184
set west_end_names {
  u_ahb[./]* u_config_fabric[./]* u_fabric_reset[./]* u_status[./]*
  u_fill_drops.u_sync[./]* u_lane_errors.u_sync[./]*
}
set west_end_ports {^(H[A-Za-z]+|stat_.*|scan_.*|test_mode)(\[|$)}

# bank row
# The banks stand in one row right on top of the pass band, since their
# rows, enables and write data come from the pass decode there. Over them
# only M6 crosses, so side pins at their height go on M6 alone, in the
# collector too, whose side pins face the bank groups' ones. The row's
# height is a multiple of 2.16 um, which keeps the banks' M4 pins on the
# M4 tracks; off that grid the router found no access to 600 of them.
set bank_height 42.0
set bank_row_y 34.56
set bank_orientations {MY R0}

# band plan
# The derivative's band plan (BAND_PLAN = 1) cuts what crosses the bank row.
# The banks are mirrored about their x axis as well, so that their read and
# write data pins face the crossbars north of the row and their address and
# enable pins face the row decode south of it. Mirrored at the release's row
# their M4 pins would stand half a track off; 1.08 um further north they
# are on the tracks again. The store and return pins then stand in one band
# above the macros (band_pin_sites), and in the bank group each cone keeps to
# its side of the row (flow/cones.tcl).
set band_plan [expr {[info exists ::env(BAND_PLAN)] && $::env(BAND_PLAN) eq "1"}]
if {[info exists ::env(BAND_PLAN)] && $::env(BAND_PLAN) ni {"" 0 1}} {
  error "BAND_PLAN must be 0 or 1, not '$::env(BAND_PLAN)'"
}
if {$band_plan} {
  set bank_row_y 35.64
  set bank_orientations {R180 MX}
}
set bank_row_depth [list [expr {$group_height - $bank_row_y - $bank_height - 0.5}] \
  [expr {$group_height - $bank_row_y + 0.5}]]

# supply straps
# The M6 straps sit at fixed distances from the north edge in every level, so
# that the side pins, which keep off them, face each other across channels.
set strap_pitch 5.4
set m5_strap {-width 0.12 -spacing 0.072}
set m6_strap {-width 0.288 -spacing 0.096}
set m6_strap_first 2.7
set m5_strap_first 2.7

# The top's own grid starts at M7, with VDD and VSS straps evenly apart.
set m7_strap {-width 0.544}
set m7_strap_first 2.7

proc m7_strap_free {x} {
  set half_pitch [expr {$::strap_pitch / 2}]
  set clearance 0.2
  set reach [expr {[dict get $::m7_strap -width] / 2 + $clearance}]
  set phase [expr {fmod($x - $::die_margin - $::m7_strap_first + $reach, $half_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $half_pitch}]
  }
  return [expr {$phase > 2 * $reach}]
}

proc m5_strap_free {x} {
  set pair [expr {2 * [dict get $::m5_strap -width] + [dict get $::m5_strap -spacing]}]
  set clearance 0.06
  set start [expr {$::die_margin + $::m5_strap_first - [dict get $::m5_strap -width] / 2}]
  set phase [expr {fmod($x - $start + $clearance, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  return [expr {$phase > $pair + 2 * $clearance}]
}

proc m6_strap_free {depth} {
  set pair [expr {2 * [dict get $::m6_strap -width] + [dict get $::m6_strap -spacing]}]
  set clearance 0.08
  set phase [expr {fmod($depth - $::m6_strap_first + $clearance, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  return [expr {$phase > $pair + 2 * $clearance}]
}

# side pin sites
# Horizontal pins go on the tracks of the given layers between depth_from and
# depth_to, counted down from the north edge, and are spread evenly over the
# free sites. M2 gives every other one of its six tracks a row clear of the
# rails, to keep the pins there apart.
set side_tracks {
  M2 {0.045 0.27} M2 {0.117 0.27} M2 {0.189 0.27} M4 {0.012 0.048} M6 {0.016 0.064}
}

proc side_pin_sites {height depth_from depth_to count layers} {
  set sites [free_pin_sites $height $depth_from $depth_to $layers $::bank_row_depth]
  return [spread_sites $sites $count "between depths $depth_from and $depth_to"]
}

# Every free side pin site between the two depths, in order of depth. M2
# and M4 sites beside the bank row (bank_depths) are not free.
proc free_pin_sites {height depth_from depth_to layers bank_depths} {
  set sites {}
  lassign $bank_depths bank_top bank_bottom
  foreach {layer track} $::side_tracks {
    if {$layer ni $layers} {
      continue
    }
    lassign $track offset pitch
    set first [expr {int(ceil(($height - $depth_to - $offset) / $pitch))}]
    set last [expr {int(floor(($height - $depth_from - $offset) / $pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$offset + $index * $pitch}]
      set depth [expr {$height - $y}]
      if {$layer eq "M6" && ![m6_strap_free $depth]} {
        continue
      }
      if {$layer ne "M6" && $depth > $bank_top && $depth < $bank_bottom} {
        continue
      }
      lappend sites [list [format %.3f $depth] $layer]
    }
  }
  return [lsort -real -index 0 $sites]
}

proc spread_sites {sites count where} {
  set free [llength $sites]
  if {$free < $count} {
    error "$count pins need more than the $free sites $where"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $sites [expr {int(($i + 0.5) * $free / $count)}]]
  }
  return $chosen
}

# store and return pins under the band plan
# The release spreads them over every free site of the band beside the
# collector, the M6 sites over the banks included. Under the band plan they
# stand in one band right above the macros, none beside them, and the band
# takes as many free sites as the release's band has, so that the pins fill
# it as densely as in the release and do not spread further as the height
# grows. Where the band above the macros holds fewer sites than that, all of
# them are taken, and the fill is reported.
# BAND_PINS chooses the band: "release" for the release's site fill, as
# above, "above" (the default) for every free site above the macros, or
# "spread" for the release's rule, every free site of the band beside the
# collector, the M6 sites beside the macros included. At +20.6% the compact
# band held the horizontal demand of the bank group's north band at 88.9% of
# its free tracks in its worst window (run 1003).
set band_pins [expr {[info exists ::env(BAND_PINS)] && $::env(BAND_PINS) ne "" ? $::env(BAND_PINS) : "above"}]
if {$band_pins ni {release above spread}} {
  error "BAND_PINS must be release, above or spread, not '$band_pins'"
}

proc band_pin_sites {count} {
  # the release's band, with its bank row at 34.56 um
  set release [llength [free_pin_sites $::base_group_height 0.6 [expr {$::base_collector_height - 0.6}] \
    {M2 M4 M6} [list [expr {$::base_group_height - 34.56 - $::bank_height - 0.5}] \
    [expr {$::base_group_height - 34.56 + 0.5}]]]]
  set above [free_pin_sites $::group_height 0.6 [lindex $::bank_row_depth 0] {M2 M4 M6} $::bank_row_depth]
  # nearest the macros first
  set above [lsort -real -decreasing -index 0 $above]
  if {$::band_pins eq "release"} {
    set band [lsort -real -index 0 [lrange $above 0 [expr {$release - 1}]]]
  } else {
    set band [lsort -real -index 0 $above]
  }
  puts [format "pin band: %d pins on %d sites from depth %.3f to %.3f um (release %d sites, fill %.1f%%, here %.1f%%)" \
    $count [llength $band] [lindex $band 0 0] [lindex $band end 0] $release \
    [expr {100.0 * $count / $release}] [expr {100.0 * $count / [llength $band]}]]
  return [spread_sites $band $count "in the band above the macros"]
}
