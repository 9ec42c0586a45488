# Placement: port buffers, timing-driven global placement, repair and
# legalization

source [file join [file dirname [info script]] kit.tcl]
source [file join $flow_dir chains.tcl]
load_stage scan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement and the repairs of slew and load take LVT and RVT cells only.
set_dont_use {*_ASAP7_75t_SL}

# port buffers
# In a partition every port gets a buffer of its own. A feedthrough
# (st_out from st_in, pass_out from pass_in) runs as one straight line with
# its inner loads tapped on it: a strong buffer beside the input pin drives
# the whole line, and a repeater beside the output pin drives the port. A
# second line for the inner loads would cost each of the 2,600 crossing
# bits another run across the group, which its horizontal tracks can't hold.
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_signal_port {bterm} {
  return [expr {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND}
    && [$bterm getIoType] in {INPUT OUTPUT}}]
}

proc input_port_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set port_cells {}
set port_nets {}
set port_net_count 0
set crossing_cells {}
set crossing_nets {}
set crossing_span 40.0

proc add_buffer {master input_net output_net} {
  set name "port_buffer_[llength $::port_cells]"
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  lappend ::port_cells $buffer
  return $buffer
}

# The port buffers and the nets between them and the pins are kept as they
# are through global placement, which would take the buffers out or put
# others in between. From their places beside the pins on, the repairs may
# size them and buffer their nets, but for the buffers that drive one load
# across the partition (a feedthrough, or chain_in to its return gate). The
# repairs size those down to save area and let them drift off their pins,
# so they are sized here and kept to the end of placement.
proc keep {insts nets state} {
  foreach inst $insts {
    $inst setDoNotTouch $state
  }
  foreach net $nets {
    $net setDoNotTouch $state
  }
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [microns [expr {[$box dx] + [$box dy]}]]
}

proc size_crossings {} {
  foreach bterm [$::block getBTerms] {
    if {![is_signal_port $bterm] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![is_buffer $buffer] || $buffer in $::crossing_cells} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      if {[llength [$net getITerms]] != 2 || [net_span $net] < $::crossing_span} {
        continue
      }
      $buffer swapMaster [$::db findMaster BUFx6f_ASAP7_75t_L]
      lappend ::crossing_cells $buffer
      lappend ::crossing_nets $net
    }
  }
}

proc new_net {} {
  return [odb::dbNet_create $::block "port_net_[incr ::port_net_count]"]
}

# Moves the loads of a net, all but the given ones, behind a new buffer.
proc buffer_loads {net keep master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $keep} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return
  }
  set inner [new_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  add_buffer $master $net $inner
}

# An output that repeats an input through buffers and pairs of inverters,
# as synthesis leaves a feedthrough, gives that input's net.
proc feedthrough_source {bterm} {
  if {![is_signal_port $bterm] || [$bterm getIoType] ne "OUTPUT"} {
    return NULL
  }
  set inverted 0
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set inst [$driver getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input_net [[$inst findITerm A] getNet]
    if {[input_port_net $input_net]} {
      return [expr {$inverted ? "NULL" : $input_net}]
    }
    set driver [driver_of $input_net]
  }
  return NULL
}

# Takes out repeaters that drive nothing any more, back along their inputs.
proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc buffer_ports {clock_ports} {
  foreach bterm [$::block getBTerms] {
    set port_net [feedthrough_source $bterm]
    if {$port_net eq "NULL"} {
      continue
    }
    set out_net [$bterm getNet]
    set inner [new_net]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set crossing [new_net]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $crossing
      }
    }
    set through [add_buffer BUFx12f_ASAP7_75t_L $port_net $crossing]
    set repeat [add_buffer BUFx4f_ASAP7_75t_L $crossing $out_net]
    lappend ::crossing_cells $through $repeat
    lappend ::crossing_nets $crossing
    remove_unloaded $inner
  }

  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {![is_signal_port $bterm] || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set buffered 1
      foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} {
          set buffered 0
        }
      }
      if {!$buffered} {
        buffer_loads $net {} BUFx4_ASAP7_75t_L
      }
    } else {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
        continue
      }
      set inner [new_net]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      add_buffer BUFx4_ASAP7_75t_L $inner $net
    }
  }
}

# cells beside the pins
# Port buffers, and the registers that drive an output through at most one
# gate other than the return chain's, stand beside their pins. A register
# that reaches pins on both sides (the collector's store beat) stays where
# placement put it, next to its queue: its two lines make one run across
# wherever it stands, and halfway between the pins it drew the whole queue
# into the middle. Chain heads stand
# beside their scan inputs. Where a pin faces a macro (the pins at bank
# height cross the banks on M6) they go just above or below it.
proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_place {x y} {
  set core [$::block getCoreArea]
  set inset [expr {round(0.5 * $::dbu)}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  foreach macro $::macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set y [expr {$y - $y1 < $y2 - $y ? $y1 - $inset : $y2 + $inset}]
    }
  }
  return [list $x $y]
}

# The repeaters on a net back to its source, and the source itself. A
# repeater fed by an input port belongs to that port, so the walk stops
# there.
proc source_chain {net} {
  set chain {}
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input_net [[[$driver getInst] findITerm A] getNet]
    if {[input_port_net $input_net]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set driver [driver_of $input_net]
  }
  if {$driver ne "NULL"} {
    lappend chain [$driver getInst]
  }
  return $chain
}

# A gate that merges an input line into an output (the return chain's OR)
# is left where placement puts it, next to the return register and the read
# crossbar. Pulled to the pin, it would drag the register and its crossbar
# cone across the group.
proc joins_port {gate} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      if {[input_port_net $net]} {
        return 1
      }
      set driver [driver_of $net]
    }
  }
  return 0
}

proc port_cone {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set cone {}
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      lappend cone $buffer
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend cone [$load getInst]
        }
      }
    }
    return $cone
  }
  set cone [source_chain $net]
  set gate [lindex $cone end]
  if {$gate eq "" || [is_register $gate] || [is_repeater $gate]} {
    return $cone
  }
  if {[joins_port $gate]} {
    return [lrange $cone 0 end-1]
  }
  set registers {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain [source_chain [$iterm getNet]]
    if {[llength $chain] && [is_register [lindex $chain end]]} {
      lappend registers {*}$chain
    }
  }
  if {![llength $registers]} {
    return [lrange $cone 0 end-1]
  }
  return [concat $cone $registers]
}

proc place_port_cells {bterms} {
  set places {}
  foreach bterm $bterms {
    set place [pin_place $bterm]
    foreach inst [port_cone $bterm] {
      dict lappend places $inst $place
    }
  }
  dict for {inst pins} $places {
    set x 0
    set y 0
    set xs {}
    foreach pin $pins {
      set x [expr {$x + [lindex $pin 0]}]
      set y [expr {$y + [lindex $pin 1]}]
      lappend xs [lindex $pin 0]
    }
    if {[llength $pins] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [[$::block getDieArea] dx] / 2} {
      continue
    }
    $inst setLocation {*}[free_place [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    $inst setPlacementStatus PLACED
  }
  return [dict size $places]
}

# store beat and return meeting points of the collector (band plan)
# Each store beat register drives its bit on both sides, at one height in
# the pin band: it stands halfway across, at that height, so that neither
# line is longer than half the width. Each return bit meets its twin from
# the other side in one gate: that gate stands at the pins' height, straight
# over the fragment SRAM pins that it writes, so both lines run along the
# band and drop to the SRAM once.
proc macro_pins_reached {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {$depth > 0 && ![is_register $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[macro_pins_reached [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $pins
}

proc place_collector_band {beats_too} {
  set middle [expr {([[$::block getDieArea] xMin] + [[$::block getDieArea] xMax]) / 2}]
  set beats 0
  foreach bterm [$::block getBTerms] {
    if {!$beats_too || ![regexp {^st_west\[} [$bterm getName]]} {
      continue
    }
    set register [lindex [source_chain [$bterm getNet]] end]
    if {$register eq "" || ![is_register $register]} {
      continue
    }
    lassign [pin_place $bterm] - y
    $register setLocation {*}[free_place $middle $y]
    $register setPlacementStatus PLACED
    incr beats
  }
  set meetings 0
  foreach bterm [$::block getBTerms] {
    if {![regexp {^ret_west\[(.*)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set east [$::block findBTerm "ret_east\[$bit\]"]
    if {$east eq "NULL"} {
      continue
    }
    # the lines beyond the port buffers
    set lines {}
    foreach port [list $bterm $east] {
      set line {}
      foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        set out [$buffer findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend line [$out getNet]
        }
      }
      lappend lines $line
    }
    set west_loads {}
    foreach net [lindex $lines 0] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend west_loads [$iterm getInst]
        }
      }
    }
    lassign [pin_place $bterm] - y
    foreach net [lindex $lines 1] {
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || $gate ni $west_loads || [is_register $gate]} {
          continue
        }
        set xs {}
        foreach out [$gate getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach pin [macro_pins_reached [$out getNet] 3] {
              set box [$pin getBBox]
              lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
          }
        }
        if {![llength $xs]} {
          continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        $gate setLocation {*}[free_place $x $y]
        $gate setPlacementStatus PLACED
        incr meetings
      }
    }
  }
  puts "band plan: $beats store beat registers halfway across, $meetings return meeting points over their SRAM pins"
}

set buffer_level_ports [level_setting $level port_buffers]
if {$buffer_level_ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  buffer_ports $clock_ports
  foreach bterm [$block getBTerms] {
    if {[is_signal_port $bterm] && [$bterm getName] ni $clock_ports} {
      lappend port_nets [$bterm getNet]
    }
  }
  global_connect
  puts "port buffers: [llength $port_cells]"
  keep $port_cells [concat $port_nets $crossing_nets] 1
}

# cone regions
# Under the band plan each cone of the bank group stands on its side of the
# bank row (flow/cones.tcl), in a region from the core's edge to the row's
# halo. The port cells stand beside their pins and join no region, nor do the
# buffers that the repairs and the tree add later.
proc row_snap {y direction} {
  set core_bottom [microns [[$::block getCoreArea] yMin]]
  set rows [expr {($y - $core_bottom) / $::row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {round(($core_bottom + $rows * $::row_height) * $::dbu)}]
}

if {$band_plan && $level eq "smem_bank_group"} {
  source [file join $flow_dir cones.tcl]
  # The placer keeps every cell that joins no region out of the regions, so
  # every cell joins one: a port cell that of its pin.
  set preset [dict create]
  set row_middle [expr {round(($bank_row_y + $bank_height / 2) * $dbu)}]
  foreach bterm [$block getBTerms] {
    if {![is_signal_port $bterm] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set side [expr {[lindex [pin_place $bterm] 1] > $row_middle ? "north" : "south"}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] in $port_cells} {
        dict set preset [$iterm getInst] $side
      }
    }
  }
  lassign [cone_sides $block $preset] sides shared
  set core [$block getCoreArea]
  set boxes [dict create \
    north [list [$core xMin] [row_snap [expr {$bank_row_y + $bank_height + 0.54}] up] [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] [row_snap [expr {$bank_row_y - 0.54}] down]]]
  set members [dict create north 0 south 0]
  set groups [dict create]
  dict for {side box} $boxes {
    set region [odb::dbRegion_create $block cone_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set groups $side [odb::dbGroup_create $region cone_$side]
  }
  dict for {inst side} $sides {
    [dict get $groups $side] addInst $inst
    dict incr members $side
  }
  puts [format "cone regions: %d cells north, %d south, %d of them shared or fed by neither" \
    [dict get $members north] [dict get $members south] $shared]
}

# pin-dense gates
# Under the band plan the crossbars' select gates gather north of the bank
# row. At +30.8% the router's last 50 markers lay in one 7 x 9 um clump of
# 281 cells, 220 of them AO21, AO32, AO221 and AO332 gates, at about two
# thirds of the area, where their pins left the router no access (run 1003).
# Every AND-OR and OR-AND gate keeps a site free on either side.
if {$band_plan && $level eq "smem_bank_group"} {
  set padded {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(AO|OA|AOI|OAI)[0-9]+x} [$master getName]]} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  puts "pin-dense gates: [llength $padded] masters padded by a site on either side"
}

# Routability-driven placement swells the cells where the global routes
# crowd, which spreads the crossbars of a partition off its busiest gcells.
global_placement -timing_driven -routability_driven -density [level_setting $level density]

# The regions have set each cone's side. They go before the repairs, whose
# buffers join no region and would otherwise have only the bank channels.
if {$band_plan && $level eq "smem_bank_group"} {
  dict for {side group} $groups {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

if {$buffer_level_ports} {
  set macro_boxes {}
  set halo [expr {round(1.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set functional {}
  set scan {}
  foreach bterm [$block getBTerms] {
    if {![is_signal_port $bterm] || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      lappend scan $bterm
    } else {
      lappend functional $bterm
    }
  }
  puts "cells placed beside functional pins: [place_port_cells $functional]"
  # BAND_MEETING = 1 places both so, and BAND_MEETING = returns the return
  # meeting points alone (run 1003 judged both at global route).
  set meeting [expr {[info exists ::env(BAND_MEETING)] ? $::env(BAND_MEETING) : ""}]
  if {$meeting ni {"" 0 1 returns}} {
    error "BAND_MEETING must be 0, 1 or returns, not '$meeting'"
  }
  if {$band_plan && $level eq "smem_collector" && $meeting in {1 returns}} {
    place_collector_band [expr {$meeting eq "1"}]
  }
}

# The scan chains are stitched again on this placement, after the output
# registers have moved to their pins.
stitch_chains
if {$buffer_level_ports} {
  puts "cells placed beside scan pins: [place_port_cells $scan]"
  keep $port_cells $port_nets 0
  size_crossings
  keep $crossing_cells $crossing_nets 1
  puts "buffers kept across the partition: [llength $crossing_cells]"
}

# repairs
# The margins keep slew and load clear of the limits for the wires that
# routing adds. Setup is repaired to a margin that covers legalization, and
# keeps the port buffers. Timing repair may take SLVT cells and size the scan
# flops, and the floorplan check holds the SLVT share to its limit.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {*_ASAP7_75t_SL SDF*}
set_dont_use [lsearch -all -inline -not $kit_dont_use SDF*]
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_buffer_removal

# A level with a placement step of its own, the top, legalizes in it. The
# partitions are repaired again on their legal placement.
if {[file exists $flow_dir/place_$level.tcl]} {
  source $flow_dir/place_$level.tcl
} else {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
}

detailed_placement -report_file_name $out_dir/unplaced.rpt
check_placement -verbose
keep $crossing_cells $crossing_nets 0
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 1

save_stage placed
