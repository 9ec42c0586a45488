# Floorplan and scan targets of a placed level

source [file join [file dirname [info script]] .. flow settings.tcl]

set level $::env(LEVEL)
set out_dir $::env(PNR_OUT)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$out_dir/placed.def"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {$level eq "smem_top"} {
  foreach partition {smem_bank_group smem_collector} {
    read_lef $::env(PNR_ROOT)/$partition/$partition.lef
  }
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc figure {name value limit ok} {
  puts [format "%-4s %-34s %-14s %s" [expr {$ok ? "ok" : "MISS"}] $name $value $limit]
  if {!$ok} {
    incr ::failures
  }
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

# Filler and decap cells of a routed layout only close the rows, so they
# count as free room.
proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "$level: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um"

# utilization
# The starting figure is the synthesized netlist, macros included, over the
# core. The placed figure adds scan, repair buffers and taps.
proc module_area {module} {
  if {[dict exists $::module_areas $module]} {
    return [dict get $::module_areas $module]
  }
  set area 0.0
  foreach master [dict get $::module_cells $module] {
    set cell [$::db findMaster $master]
    if {$cell ne "NULL"} {
      set area [expr {$area + [area_of $cell]}]
    } elseif {[dict exists $::module_cells $master]} {
      set area [expr {$area + [module_area $master]}]
    }
  }
  dict set ::module_areas $module $area
  return $area
}

if {$level ne "smem_top"} {
  set module_cells {}
  set module_areas {}
  set source [open $::env(NETLIST)]
  while {[gets $source line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
      dict set module_cells $module {}
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(#\(.*\)\s+)?\S+\s*\($} $line -> master]} {
      dict lappend module_cells $module $master
    }
  }
  close $source
  set netlist_area [module_area $level]
  set target [level_setting $level utilization]
  set start [expr {$netlist_area / $core_area}]
  figure "starting utilization" [format %.1f%% [expr {100 * $start}]] [format "%.0f%% +-1" [expr {100 * $target}]] \
    [expr {abs($start - $target) <= 0.01}]
}

set placed_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} {
    continue
  }
  set placed_area [expr {$placed_area + [area_of $master]}]
  if {[$master isBlock] || [is_tap $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$level ne "smem_top"} {
  set placed [expr {$placed_area / $core_area}]
  figure "placed utilization" [format %.1f%% [expr {100 * $placed}]] "<= 70%" [expr {$placed <= 0.70}]
}

# regions of the top
# Each region's cells, by their place, over the rows in it.
proc region_utilization {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    figure "$name region" missing present 0
    return
  }
  set box [lindex [$region getBoundaries] 0]
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    if {![[$inst getMaster] isBlock] && ![is_fill [$inst getMaster]] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
    }
  }
  set row_area 0.0
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    set dx [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
    set dy [expr {min([$bbox yMax], [$box yMax]) - max([$bbox yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + [um $dx] * [um $dy]}]
    }
  }
  set share [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
  figure "$name utilization" [format %.1f%% [expr {100 * $share}]] "<= 80%" [expr {$share <= 0.80}]
}

if {$level eq "smem_top"} {
  region_utilization top_core
  region_utilization west_end
}

# SLVT share
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
figure "SLVT share" [format %.1f%% [expr {100 * $share}]] [format "<= %.0f%%" [expr {100 * $max_slvt_share}]] \
  [expr {$share <= $max_slvt_share}]

# macros
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc orientation_check {insts allowed} {
  set wrong 0
  foreach inst $insts {
    if {[$inst getOrient] ni $allowed} {
      incr wrong
      puts "     [$inst getName] stands [$inst getOrient]"
    }
  }
  figure "macro orientation" "[expr {[llength $insts] - $wrong}] of [llength $insts]" [join $allowed /] [expr {$wrong == 0 && [llength $insts] > 0}]
}

if {$level eq "smem_bank_group"} {
  set banks [macros_of [level_setting $level macro]]
  orientation_check $banks $bank_orientations

  # The pins of every bank face a channel of at least 4 um.
  set blocked 0
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] in {R0 MX}} {
      set edge [um [$box xMin]]
      set side -1
    } else {
      set edge [um [$box xMax]]
      set side 1
    }
    foreach other $banks {
      set other_box [$other getBBox]
      set gap [expr {$side < 0 ? $edge - [um [$other_box xMax]] : [um [$other_box xMin]] - $edge}]
      if {$other ne $bank && $gap >= 0 && $gap < 4.0} {
        incr blocked
      }
    }
  }
  figure "bank pins facing a channel" "[expr {[llength $banks] - $blocked}] of [llength $banks]" ">= 4 um" [expr {$blocked == 0}]

  set lowest $die_height
  foreach bank $banks {
    set lowest [expr {min($lowest, [um [[$bank getBBox] yMin]])}]
  }
  figure "banks above the pass band" [format "%.2f um" $lowest] [format ">= %.2f um" $core_band] [expr {$lowest >= $core_band}]

  # The band plan's row: every bank at bank_row_y.
  set off 0
  foreach bank $banks {
    if {abs([um [[$bank getBBox] yMin]] - $bank_row_y) > 0.001} {
      incr off
    }
  }
  figure "bank row" "$off off" [format "y %.2f um" $bank_row_y] [expr {$off == 0}]

  # Under the band plan the registers of each cone stand on its side of the
  # row: those of the crossbars' and the return's side north of it, those of
  # the row decode south of it (flow/cones.tcl names them).
  if {$band_plan} {
    source [file join $flow_dir cones.tcl]
    set row_top [expr {$bank_row_y + $bank_height}]
    set off 0
    set named 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set side [cone_register_side $inst]
      if {$side eq ""} {
        continue
      }
      incr named
      set y [um [[$inst getBBox] yMin]]
      if {($side eq "north" && $y < $row_top) || ($side eq "south" && $y >= $bank_row_y)} {
        incr off
        if {$off <= 5} {
          puts "     [$inst getName] ($side) stands at y [format %.2f $y] um"
        }
      }
    }
    figure "cone registers on their side" "$off of $named off" "0 off" [expr {$off == 0 && $named > 0}]
  }

  set worst 0.0
  for {set x 0.0} {$x < $die_width} {set x [expr {$x + 0.1}]} {
    set covered 0.0
    foreach bank $banks {
      set box [$bank getBBox]
      if {$x >= [um [$box xMin]] && $x < [um [$box xMax]]} {
        set covered [expr {$covered + [um [$box dy]]}]
      }
    }
    set worst [expr {max($worst, $covered / $die_height)}]
  }
  figure "bank cover of the height" [format %.1f%% [expr {100 * $worst}]] "<= 40%" [expr {$worst <= 0.40}]
} elseif {$level eq "smem_collector"} {
  orientation_check [macros_of [level_setting $level macro]] {R0 MY}
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set wrong 0
  foreach inst $partitions {
    set expected [expr {[regexp {u_bank_group_[23]$} [$inst getName]] ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      incr wrong
      puts "     [$inst getName] stands [$inst getOrient], not $expected"
    }
  }
  figure "partition orientation" "[expr {[llength $partitions] - $wrong}] of [llength $partitions]" "groups 2, 3 MY" \
    [expr {$wrong == 0 && [llength $partitions] == 5}]

  # channels
  # Gaps in x between the west end and the partitions, west to east.
  set west [[$block findRegion west_end] getBoundaries]
  set spans [list [list [um [[lindex $west 0] xMin]] [um [[lindex $west 0] xMax]] west_end]]
  foreach inst $partitions {
    lappend spans [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [$inst getName]]
  }
  set spans [lsort -real -index 0 $spans]
  set widest 0.0
  set narrowest $die_width
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
  }
  figure "widest channel" [format "%.2f um" $widest] [format "<= %.0f um" $max_channel] \
    [expr {$widest <= $max_channel && $narrowest > 0}]
  figure "die aspect" [format "%.2f to 1" [expr {$die_width / $die_height}]] "about 4.5" \
    [expr {abs($die_width / $die_height - 4.5) <= 0.5}]
}

# pins
# Each port's edge, by pattern; the first match counts.
set edge_rules [dict create \
  smem_bank_group {
    {^(st_in|ret_out|pass_in)\[} east
    {^(st_out|chain_in|pass_out)\[} west
    {.} south
  } \
  smem_collector {
    {^(st_west|ret_west)\[} west
    {^(st_east|ret_east)\[} east
    {^(st_data|wb_.*)(\[|$)|^st_(valid|ready)$} north
    {.} south
  } \
  smem_top {
    {^(req_|fill_)|^core_(clk|rst_n)$} south
    {^(st_|wb_)} north
    {.} west
  }]

proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 0.5} {
    set edge west
  } elseif {$x > $::die_width - 0.5} {
    set edge east
  } elseif {$y < 0.5} {
    set edge south
  } else {
    set edge north
  }
  return [list $edge [[$box getTechLayer] getName] $x $y]
}

set misplaced 0
set high_layers 0
set max_layer_number [[[$db getTech] findLayer [level_setting $level max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$place eq ""} {
    incr misplaced
    puts "     $name has no pin"
    continue
  }
  foreach {pattern edge} [dict get $edge_rules $level] {
    if {[regexp $pattern $name]} {
      break
    }
  }
  if {[lindex $place 0] ne $edge} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "     $name is on the [lindex $place 0] edge, not the $edge"
    }
  }
  if {[[[$db getTech] findLayer [lindex $place 1]] getRoutingLevel] > $max_layer_number} {
    incr high_layers
  }
  dict set pin_places $name $place
}
figure "pins on their edges" "$misplaced off" "0 off" [expr {$misplaced == 0}]

# Facing pins: the two ends of every crossing bus stand at the same height
# and on the same layer.
proc facing {pairs} {
  set off 0
  dict for {from to} $pairs {
    foreach name [dict keys $::pin_places "$from\\\[*"] {
      set other [string map [list $from $to] $name]
      if {![dict exists $::pin_places $other]} {
        incr off
        continue
      }
      lassign [dict get $::pin_places $name] - layer - y
      lassign [dict get $::pin_places $other] - other_layer - other_y
      if {$layer ne $other_layer || abs($y - $other_y) > 0.001} {
        incr off
      }
    }
  }
  figure "facing pins in line" "$off off" "0 off" [expr {$off == 0}]
}

# Under the band plan the store and return pins stand above the macros,
# none beside them.
proc above_macros {patterns} {
  set beside 0
  set count 0
  dict for {name place} $::pin_places {
    foreach pattern $patterns {
      if {[string match "$pattern\\\[*" $name]} {
        incr count
        if {$::die_height - [lindex $place 3] > [lindex $::bank_row_depth 0]} {
          incr beside
        }
      }
    }
  }
  figure "store and return pins beside macros" "$beside of $count" "0" [expr {$beside == 0 && $count > 0}]
}

if {$level eq "smem_bank_group"} {
  facing {st_in st_out ret_out chain_in pass_in pass_out}
  if {$band_plan && $band_pins ne "spread"} {
    above_macros {st_in st_out ret_out chain_in}
  }
} elseif {$level eq "smem_collector"} {
  facing {st_west st_east ret_west ret_east}
  if {$band_plan && $band_pins ne "spread"} {
    above_macros {st_west st_east ret_west ret_east}
  }
} else {
  # The top's store and writeback pins stand straight over the collector's.
  set collector [$block findInst u_collector]
  set collector_x [um [[$collector getBBox] xMin]]
  set order [open $::env(PNR_ROOT)/smem_collector/pin_order.csv]
  gets $order
  set off 0
  while {[gets $order line] >= 0} {
    lassign [split $line ,] port edge layer x y
    if {$edge ne "north"} {
      continue
    }
    if {![dict exists $pin_places $port]} {
      incr off
      continue
    }
    lassign [dict get $pin_places $port] - top_layer top_x
    if {$top_layer ne $layer || abs($top_x - $collector_x - $x) > 0.001} {
      incr off
    }
  }
  close $order
  figure "north pins over the collector's" "$off off" "0 off" [expr {$off == 0}]
}

# layers
# Signal pins up to the level's top layer; supply straps on M5 and M6 in a
# partition and on M7 to M9 at the top, besides the rails and the small
# pads of via stacks.
figure "routing layers" "M2-[level_setting $level max_layer]" [expr {$level eq "smem_top" ? "M2-M7" : "M2-M6"}] \
  [expr {[level_setting $level max_layer] eq ($level eq "smem_top" ? "M7" : "M6")}]
figure "signal pins above it" $high_layers 0 [expr {$high_layers == 0}]

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > $dbu} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort -dictionary [dict keys $supply_layers]]
set allowed [expr {$level eq "smem_top" ? {M1 M2 M7 M8 M9} : {M1 M2 M5 M6}}]
set stray 0
foreach layer $supply_layers {
  if {$layer ni $allowed} {
    incr stray
  }
}
figure "grid layers" [join $supply_layers ,] [join $allowed ,] [expr {$stray == 0}]

# scan chains
# Each chain is traced from its scan_in port along the scan inputs of the
# flops, through buffers, to its scan_out port.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list end [$bterm getName]]
        }
      }
      foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unclocked
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $pin] eq "NULL"} {
      return unclocked
    }
    set net [[$driver findITerm $pin] getNet]
  }
  return unclocked
}

set chains 0
set longest 0
set chain_faults 0
for {set chain 0} {$chain < [level_setting $level chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    incr chain_faults
    puts "     scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set step [next_in_chain $net]
    if {$step eq "" || $length > 100000} {
      incr chain_faults
      puts "     chain $chain breaks after $length flops"
      break
    }
    lassign $step kind item
    if {$kind eq "end"} {
      if {$item ne "scan_out\[$chain\]"} {
        incr chain_faults
        puts "     chain $chain ends on $item"
      }
      break
    }
    incr length
    dict set clocks [clock_port $item] 1
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {[dict size $clocks] != 1} {
    incr chain_faults
    puts "     chain $chain runs on [join [dict keys $clocks] {, }]"
  }
  if {[string match *stage_1* [$last getName]]} {
    incr chain_faults
    puts "     chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "     chain $chain: $length flops on [join [dict keys $clocks] {, }]"
}
figure "scan chains" $chains [level_setting $level chains] [expr {$chains == [level_setting $level chains]}]
figure "longest chain" $longest "<= $max_chain_length" [expr {$longest > 0 && $longest <= $max_chain_length}]
figure "chain faults" $chain_faults 0 [expr {$chain_faults == 0}]

if {$failures} {
  puts "check_floorplan $level: $failures misses"
  exit 1
}
puts "check_floorplan $level: all targets met"
exit 0
