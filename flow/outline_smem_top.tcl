# Top outline from the partitions' abstracts

# The partitions stand in one row 8.64 um above the die's south edge, the
# step in which rows and the M2, M4 and M6 tracks repeat, so that their side
# pins stay on the top's tracks. At 5.184 um the M2 side pins missed the
# top's M2 tracks by 54 nm and the router found no access to 3,686 of them.
# The north margin keeps the die 136.46 um tall. The south margin carries the
# clock trunk and the routes between the west end and the top core. Every
# partition starts on a 0.576 um grid, where M3, M5 and M7 come back in step,
# and each channel comes out up to one grid step wider than its setting.
set db [ord::get_db]
set south_margin 8.64
set north_margin 1.728
set margin $south_margin
set channel 5.76
set grid 0.576
set group_width [microns [[$db findMaster smem_bank_group] getWidth]]
set collector_width [microns [[$db findMaster smem_collector] getWidth]]

# West-end registers are known by name, but synthesis leaves logic cells
# unnamed, so each one goes where its loads are: the cones behind west-end
# registers and ports, and those behind every other register, port and
# partition, are traced back to the registers. A cell in both cones belongs
# to neither region.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc named_west {inst} {
  foreach pattern $::west_end_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc trace_back {side nets} {
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $::visited $side $net]} {
        continue
      }
      dict set ::visited $side $net 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      dict set ::cone $side $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
}

set visited [dict create west {} core {}]
set cone [dict create west {} core {}]
set sinks [dict create west {} core {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_register $inst]} {
    continue
  }
  set side [expr {![[$inst getMaster] isBlock] && [named_west $inst] ? "west" : "core"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend sinks $side [$iterm getNet]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    dict lappend sinks [expr {[regexp $west_end_ports [$bterm getName]] ? "west" : "core"}] [$bterm getNet]
  }
}
trace_back west [dict get $sinks west]
trace_back core [dict get $sinks core]

proc region_of {inst} {
  if {[is_register $inst]} {
    return [expr {[named_west $inst] ? "west" : "core"}]
  }
  set west [dict exists $::cone west $inst]
  set core [dict exists $::cone core $inst]
  if {$west && !$core} {
    return west
  } elseif {$core && !$west} {
    return core
  }
  return free
}

set west_area 0.0
set core_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set region_of_inst $inst [region_of $inst]
  switch [dict get $region_of_inst $inst] {
    west {set west_area [expr {$west_area + [master_area [$inst getMaster]]}]}
    default {set core_area [expr {$core_area + [master_area [$inst getMaster]]}]}
  }
}

# columns
# The SM floorplan asks for 4.5 to 1. What the partitions leave of that width
# goes first to the channels, up to what plain channels may have, which eases
# their 2,600 crossings each, and then to the west end, which needs at least
# enough for its cells at 50%.
set aspect 4.5
set die_height [expr {$group_height + $south_margin + $north_margin}]
# A taller derivative keeps the width of the outline.
set base_die_height [expr {$base_group_height + $south_margin + $north_margin}]
set tie_column 1.62
set channel_limit [expr {$max_channel - $grid}]

proc place_columns {west_width} {
  set x [snap_up [expr {$::die_margin + $west_width + $::channel}] $::grid]
  foreach partition {u_bank_group_0 u_bank_group_1 u_collector u_bank_group_2 u_bank_group_3} {
    dict set ::partition_x $partition $x
    set width [expr {$partition eq "u_collector" ? $::collector_width : $::group_width}]
    set x [snap_up [expr {$x + $width + $::channel}] $::grid]
  }
  return $x
}

proc spare_width {x} {
  return [expr {$::aspect * $::base_die_height - ($x - $::channel + $::tie_column + $::die_margin)}]
}

set west_width [snap_up [expr {max(10.0, $west_area / (0.5 * $base_group_height))}] $grid]
set x [place_columns $west_width]
set spare [spare_width $x]
if {$spare > 0} {
  set channel [snap_down [expr {min($channel_limit, $channel + $spare / 6.0)}] $grid]
  set x [place_columns $west_width]
  set spare [spare_width $x]
}
if {$spare > 0} {
  set west_width [snap_down [expr {$west_width + $spare}] $grid]
  set x [place_columns $west_width]
}
set west_end [list $die_margin $margin [expr {$die_margin + $west_width}] [expr {$margin + $group_height}]]
set x_collector [dict get $partition_x u_collector]
set top_core [list $x_collector $margin [expr {$x_collector + $collector_width}] [expr {$margin + $core_band}]]

# East of bank group 3 the core goes on by a column of rows, where the tie
# cells of that group's chain_in stand next to their pins. Tied from the
# south margin, its 1,056 pins had asked global routing for up to nine
# times the tracks of the 1 um strip along the die's edge. Bank group 0 has
# the west end for the same purpose.
set core_width [snap_up [expr {$x - $channel + $tie_column - $die_margin}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $die_margin}] $row_height]
set die_width [expr {$core_width + 2 * $die_margin}]
puts [format "outline: die %.3f x %.3f um (%.2f to 1), west end %.2f um wide with %.0f um2, top core %.0f um2 at %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $west_width $west_area $core_area \
  [expr {100 * $core_area / ($collector_width * $core_band)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
