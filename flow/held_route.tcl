# Released wiring held while a change on a routed top is routed
#
# The ECO stage (flow/eco_change.tcl) and the hold stage after it route the
# change's nets on the released top. The router takes the wires of special
# nets as fixed, and moves others to make room for new ones.
#
# ECO_KEEPOUT names the Tcl list that scripts/eco_keepout.py writes from the
# released top: thin obstructions on the free tracks beside the clock
# trunk (eco_keepout), and, where it was asked for, the nets beside the
# trunk (eco_trunk_neighbours).
#
# - The obstructions keep new and rerouted wires from running beside the
#   trunk while the change is routed.
# - ECO_TRUNK_HELD=1 marks the trunk's nets (the clock_trunk rule) special.
# - ECO_NEIGHBOURS_HELD=1 marks special every net beside the trunk whose
#   pins are those of the released top. A net the change joins, cuts or
#   buffers is routed again, as is one whose wires the global router took
#   out, and one with a wire that passes over a pin of the change's cells.
#   The router then leaves the rest of the trunk's neighbourhood as
#   released, and with it most of the trunk's coupling and so of the
#   partitions' clock arrivals.
#
# With either hold set, a rule check of the whole layout after the route
# must find no violation, the held wires among the others, and every net of
# two pins or more must have wires.

proc held_setting {name} {
  return [expr {[info exists ::env($name)] && $::env($name)}]
}

# A net's pins, as the routed database names them.
proc held_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

# The neighbours' pins before the stage's edits. A net of the list that an
# earlier stage took out is gone.
proc held_record {} {
  array unset ::held_released
  array set ::held_released {}
  if {![held_setting ECO_NEIGHBOURS_HELD]} {
    return
  }
  uplevel #0 [list source $::env(ECO_KEEPOUT)]
  if {![info exists ::eco_trunk_neighbours]} {
    error "ECO_NEIGHBOURS_HELD is set, but $::env(ECO_KEEPOUT) lists no eco_trunk_neighbours"
  }
  set gone 0
  foreach name $::eco_trunk_neighbours {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    set ::held_released($name) [held_pins $net]
  }
  puts "held: [array size ::held_released] nets beside the clock trunk recorded, $gone of the list gone"
}

# Whether a net has a wire on M1 to M3, the layers by which pins are
# reached, within the boxes of the grid given, a dict of lists of boxes
# keyed by the grid square.
proc held_near {net grid step} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 3} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
      for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
        if {![dict exists $grid "$gx $gy"]} {
          continue
        }
        foreach box [dict get $grid "$gx $gy"] {
          lassign $box bx1 by1 bx2 by2
          if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Obstructions and held nets before the route; returns what held_end undoes.
# The pins of the change's own cells (open_cells) must stay reachable: a
# neighbour with a wire on M1 to M3 within 50 nm of one is routed again.
proc held_begin {{open_cells {}}} {
  uplevel #0 [list source $::env(ECO_KEEPOUT)]
  set scale [expr {[$::block getDbUnitsPerMicron] / 1000.0}]
  set keepout {}
  foreach rect $::eco_keepout {
    lassign $rect layer x1 y1 x2 y2
    lappend keepout [odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]]
  }
  puts "held: [llength $keepout] obstructions beside the clock trunk"
  set trunk {}
  if {[held_setting ECO_TRUNK_HELD]} {
    foreach net [$::block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk $net
        $net setSpecial
      }
    }
    if {![llength $trunk]} {
      error "ECO_TRUNK_HELD is set, but no net has the clock_trunk rule"
    }
    puts "held: [llength $trunk] clock trunk nets held while the change is routed"
  }
  set neighbours {}
  if {[held_setting ECO_NEIGHBOURS_HELD]} {
    set step [expr {2 * [$::block getDbUnitsPerMicron]}]
    set margin [expr {[$::block getDbUnitsPerMicron] / 20}]
    set grid {}
    set pins 0
    foreach inst $open_cells {
      foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        incr pins
        set box [$term getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
          for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
            dict lappend grid "$gx $gy" [list $x1 $y1 $x2 $y2]
          }
        }
      }
    }
    set changed 0
    set near 0
    foreach name [lsort [array names ::held_released]] {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [held_pins $net] ne $::held_released($name)} {
        incr changed
        continue
      }
      if {[held_near $net $grid $step]} {
        incr near
        continue
      }
      if {![$net isSpecial]} {
        lappend neighbours $net
        $net setSpecial
      }
    }
    puts "held: [llength $neighbours] nets beside the clock trunk held; routed again: $changed that the change\
      joins or cuts, $near near the $pins pins of its [llength $open_cells] cells"
  }
  return [list $keepout [concat $trunk $neighbours]]
}

proc held_end {held report} {
  lassign $held keepout nets
  foreach net $nets {
    $net clearSpecial
  }
  foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $nets]} {
    drt::check_drc -output_file $report -fixed_pairs off
    if {[file size $report] > 0} {
      error "rule violations beside the held wires: $report"
    }
    set open {}
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
      }
    }
    if {[llength $open]} {
      error "[llength $open] nets without wires after the route, e.g. [lindex $open 0]"
    }
  }
}
