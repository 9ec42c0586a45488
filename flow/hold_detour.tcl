# Hold detours on nets between partition pins
#
# A net that joins two partition pins crosses a channel without rows, where
# no hold buffer can stand (flow/hold.tcl). Its hold margin at the fast
# corner comes from the partitions' own budgets and from the top's clock
# trunk alone, and wires that move the trunk's coupling by a tenth of a
# femtofarad move it by tenths of a picosecond. Where such a net has less
# hold slack than HOLD_DETOUR_MARGIN ps in the stage's session (the fast
# corner with the sign-off command's parasitics), its straight wire across
# the channel (on M2 or M4) is drawn again with a hairpin: up or down two
# free upright tracks of the layer above, ten tracks apart, and across a
# free track piece of its own layer between them. The added wire loads the
# partition's output driver and so delays the data. The hairpin's height is
# the slack wanted over HOLD_DETOUR_PS_UM ps a micron, at least 1 um. The
# channels' upright tracks are free, and setup on these nets has hundreds
# of ps to spare (+569 ps at SS on the worst of them in run 1102).
#
# The hairpin's pieces keep the layers' spacing to every other wire, via,
# strap and obstruction, on the layers' tracks, and the stage's rule check
# of the whole layout after the route must find nothing. The nets are held
# while the router runs.

# Shapes of the layers given within a box: {layer x1 y1 x2 y2 net} in
# database units, wires and the metal of vias, of every net and strap, and
# obstructions.
proc detour_shapes {box layers} {
  lassign $box bx1 by1 bx2 by2
  set found {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] < $bx1 || [$shape xMin] > $bx2 || [$shape yMax] < $by1 || [$shape yMin] > $by2} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        lassign [$shape getViaXY] vx vy
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in $layers} {
            lappend found [list $layer [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
              [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}] [$net getName]]
          }
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] < $bx1 || [$sbox xMin] > $bx2 || [$sbox yMax] < $by1 || [$sbox yMin] > $by2} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            # a generated via: its box on both metal layers
            set via [$sbox getBlockVia]
            foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
              if {$layer in $layers} {
                lappend found [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
              }
            }
            continue
          }
          foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            if {$layer in $layers} {
              lappend found [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
            }
          }
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $layers} {
          lappend found [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
        }
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set obox [$obstruction getBBox]
    set layer [[$obox getTechLayer] getName]
    if {$layer in $layers} {
      lappend found [list $layer [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax] obstruction]
    }
  }
  return $found
}

# Whether a rectangle on a layer keeps the spacing to every shape listed but
# the net's own.
proc detour_free {shapes layer x1 y1 x2 y2 spacing own} {
  foreach item $shapes {
    lassign $item l sx1 sy1 sx2 sy2 name
    if {$l ne $layer || $name eq $own} {
      continue
    }
    if {$sx2 > $x1 - $spacing && $sx1 < $x2 + $spacing && $sy2 > $y1 - $spacing && $sy1 < $y2 + $spacing} {
      return 0
    }
  }
  return 1
}

# The layers of a hairpin on a straight wire of a horizontal layer: the
# upright layer above, the via between them, the track grids and how far
# the via's metal reaches past a wire's end on each.
proc detour_layers {horizontal} {
  set tech [ord::get_db_tech]
  set low [$tech findLayer $horizontal]
  set level [$low getRoutingLevel]
  set high {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level + 1} {
      set high $layer
    }
  }
  set via {}
  foreach candidate [$tech getVias] {
    if {[$candidate getBottomLayer] eq $low && [$candidate getTopLayer] eq $high} {
      set via $candidate
    }
  }
  if {$high eq "" || $via eq ""} {
    return {}
  }
  set y_origin {}
  set x_origin {}
  foreach grid [$::block getTrackGrids] {
    if {[$grid getTechLayer] eq $low} {
      lassign [$grid getGridPatternY 0] y_origin - y_step
    } elseif {[$grid getTechLayer] eq $high} {
      lassign [$grid getGridPatternX 0] x_origin - x_step
    }
  }
  if {$y_origin eq "" || $x_origin eq ""} {
    return {}
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $low} {
      set low_reach [expr {[$box xMax] - [$low getWidth] / 2}]
    } elseif {[$box getTechLayer] eq $high} {
      set high_reach [expr {[$box yMax] - [$high getWidth] / 2}]
    }
  }
  return [dict create low $low high $high via $via y_origin $y_origin x_origin $x_origin y_step $y_step x_step $x_step \
    low_reach $low_reach high_reach $high_reach]
}

# The hairpins; returns the nets drawn again.
proc hold_detours {margin ps_per_um} {
  set dbu [$::block getDbUnitsPerMicron]
  set wanted {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set cut [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set on_blocks 1
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        set on_blocks 0
      }
    }
    if {$on_blocks && ![dict exists $wanted [$net getName]]} {
      dict set wanted [$net getName] [list $net $slack $pin]
    }
  }
  puts "hold detour: [dict size $wanted] nets between partition pins under $margin ps of hold slack"

  set drawn {}
  set left {}
  if {![dict size $wanted]} {
    return $drawn
  }
  # the shapes near all of them, gathered once
  set boxes {}
  dict for {name entry} $wanted {
    foreach term [[lindex $entry 0] getITerms] {
      set box [$term getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bx1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set by1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set bx2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set by2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set span [expr {20 * $dbu}]
  set near [detour_shapes [list [expr {$bx1 - $span}] [expr {$by1 - $span}] [expr {$bx2 + $span}] [expr {$by2 + $span}]] \
    {M2 M3 M4 M5}]
  set core [$::block getCoreArea]
  # worst first
  set order [lsort -real -index 1 [lmap {name entry} $wanted {list $name [lindex $entry 1]}]]
  foreach item $order {
    set name [lindex $item 0]
    lassign [dict get $wanted $name] net slack pin
    # one straight wire on one horizontal layer across the channel
    set wire [$net getWire]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set segments {}
    set layers {}
    set straight 1
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set straight 0
        break
      }
      lappend layers [[$shape getTechLayer] getName]
      lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    set ys [lsort -unique [lmap segment $segments {expr {([lindex $segment 1] + [lindex $segment 3]) / 2}}]]
    set layers [lsort -unique $layers]
    set plan {}
    if {$straight && [llength $ys] == 1 && [llength $layers] == 1} {
      set plan [detour_layers [lindex $layers 0]]
    }
    if {![llength $plan] || [[dict get $plan low] getDirection] ne "HORIZONTAL"} {
      lappend left "$name (not one straight wire on a horizontal layer)"
      continue
    }
    set low [dict get $plan low]
    set high [dict get $plan high]
    set low_name [$low getName]
    set high_name [$high getName]
    set half [expr {[$low getWidth] / 2}]
    set high_half [expr {[$high getWidth] / 2}]
    set low_reach [dict get $plan low_reach]
    set high_reach [dict get $plan high_reach]
    set low_pitch [dict get $plan y_step]
    set high_pitch [dict get $plan x_step]
    set y0 [lindex $ys 0]
    set x_west [expr {[tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]] + $half}]
    set x_east [expr {[tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 2}]] - $half}]
    set height [expr {max($dbu, round(($margin - $slack) / $ps_per_um * $dbu))}]
    set steps [expr {int(ceil(double($height) / $low_pitch))}]
    # legs 10 upright tracks apart, at the channel's middle or beside it
    set middle [expr {($x_west + $x_east) / 2}]
    set x_origin [dict get $plan x_origin]
    set centre [expr {round(double($middle - $x_origin) / $high_pitch)}]
    set found {}
    foreach shift {0 -12 12 -24 24 -36 36 -48 48} {
      set xb [expr {$x_origin + ($centre + $shift - 5) * $high_pitch}]
      set xa [expr {$x_origin + ($centre + $shift + 5) * $high_pitch}]
      if {$xb - $x_west < $dbu / 2 || $x_east - $xa < $dbu / 2} {
        continue
      }
      foreach sign {1 -1} {
        for {set extra 0} {$extra < 40} {incr extra} {
          set y [expr {$y0 + $sign * ($steps + $extra) * $low_pitch}]
          set y_low [expr {min($y0, $y)}]
          set y_high [expr {max($y0, $y)}]
          if {$y_low < [$core yMin] + $dbu || $y_high > [$core yMax] - $dbu || abs($y - $y0) > $span - 2 * $dbu} {
            break
          }
          if {[detour_free $near $low_name [expr {$xb - $half - $low_reach}] [expr {$y - $half}] \
                [expr {$xa + $half + $low_reach}] [expr {$y + $half}] [$low getSpacing] $name]
              && [detour_free $near $high_name [expr {$xa - $high_half}] [expr {$y_low - $high_half - $high_reach}] \
                [expr {$xa + $high_half}] [expr {$y_high + $high_half + $high_reach}] [$high getSpacing] $name]
              && [detour_free $near $high_name [expr {$xb - $high_half}] [expr {$y_low - $high_half - $high_reach}] \
                [expr {$xb + $high_half}] [expr {$y_high + $high_half + $high_reach}] [$high getSpacing] $name]} {
            set found [list $xa $xb $y]
            break
          }
        }
        if {[llength $found]} {
          break
        }
      }
      if {[llength $found]} {
        break
      }
    }
    if {![llength $found]} {
      lappend left "$name (no free tracks)"
      continue
    }
    lassign $found xa xb y1
    set via [dict get $plan via]
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $low ROUTED
    $encoder addPoint $x_east $y0
    $encoder addPoint $xa $y0
    $encoder addTechVia $via
    $encoder addPoint $xa $y1
    $encoder addTechVia $via
    $encoder addPoint $xb $y1
    $encoder addTechVia $via
    $encoder addPoint $xb $y0
    $encoder addTechVia $via
    $encoder addPoint $x_west $y0
    $encoder end
    lappend drawn $net
    set y_low [expr {min($y0, $y1)}]
    set y_high [expr {max($y0, $y1)}]
    foreach piece [list \
        [list $low_name [expr {$xb - $half - $low_reach}] [expr {$y1 - $half}] [expr {$xa + $half + $low_reach}] [expr {$y1 + $half}]] \
        [list $high_name [expr {$xa - $high_half}] [expr {$y_low - $high_half - $high_reach}] [expr {$xa + $high_half}] \
          [expr {$y_high + $high_half + $high_reach}]] \
        [list $high_name [expr {$xb - $high_half}] [expr {$y_low - $high_half - $high_reach}] [expr {$xb + $high_half}] \
          [expr {$y_high + $high_half + $high_reach}]]] {
      lappend near [concat $piece [list $name]]
    }
    puts [format "hold detour: %s (%s, %.2f ps) drawn with a hairpin on %s %.2f um %s" $name $pin $slack $high_name \
      [expr {double(abs($y1 - $y0)) / $dbu}] [expr {$y1 > $y0 ? "north" : "south"}]]
  }
  foreach item $left {
    puts "hold detour: left as it was: $item"
  }
  return $drawn
}
