# Pins: every port on its edge and layer, in the order that lines up
# facing pins across the channels

source [file join [file dirname [info script]] kit.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pin_length 0.24
set layer_width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc side_pin {port edge layer depth} {
  set y [expr {$::die_height - $depth}]
  set width [dict get $::layer_width $layer]
  if {$edge eq "west"} {
    set x [expr {$::pin_length / 2}]
  } else {
    set x [expr {$::die_width - $::pin_length / 2}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $::pin_length $width]
}

proc end_pin {port edge layer x} {
  set width [dict get $::layer_width $layer]
  if {$edge eq "south"} {
    set y [expr {$::pin_length / 2}]
  } else {
    set y [expr {$::die_height - $::pin_length / 2}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $::pin_length]
}

# Vertical pins keep off the supply straps, and are spread evenly over the
# free M3 and M5 tracks between x_from and x_to. In a partition only the M5
# straps are in the way. At the top the via stacks under the M7 straps are.
proc end_pin_sites {x_from x_to count layers} {
  set sites {}
  foreach {layer offset pitch} {M3 0.009 0.036 M5 0.012 0.048} {
    if {$layer ni $layers} {
      continue
    }
    set first [expr {int(ceil(($x_from - $offset) / $pitch))}]
    set last [expr {int(floor(($x_to - $offset) / $pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
      set x [expr {$offset + $index * $pitch}]
      if {$::level eq "smem_top"} {
        if {![m7_strap_free $x]} {
          continue
        }
      } elseif {$layer eq "M5" && ![m5_strap_free $x]} {
        continue
      }
      lappend sites [list [format %.3f $x] $layer]
    }
  }
  set sites [lsort -real -index 0 $sites]
  set free [llength $sites]
  if {$free < $count} {
    error "$count pins need more than the $free sites between x $x_from and $x_to"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $sites [expr {int(($i + 0.5) * $free / $count)}]]
  }
  return $chosen
}

source [file join $flow_dir pins_$level.tcl]

# pin order
set order [open $out_dir/pin_order.csv w]
puts $order "port,edge,layer,x,y"
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x < $pin_length} {
        set edge west
      } elseif {$x > $die_width - $pin_length} {
        set edge east
      } elseif {$y < $pin_length} {
        set edge south
      } else {
        set edge north
      }
      puts $order [format "%s,%s,%s,%.3f,%.3f" $port $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}
close $order

save_stage pins
