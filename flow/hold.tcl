# Hold repair at the fast corner alone, on the routed database

# The router's own extraction and a session with both corners loaded each
# read the fast corner's hold tens of ps away from the sign-off command (run
# 801). This session loads the fast corner alone and reads the command's
# fast parasitics of the ECO stage, so its hold figures are the command's.
# Setup is repaired in the ECO stage before.
set ::env(CORNERS) fast
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage eco
# On a change built into a released top (ECO_KEEPOUT set), the clock trunk
# and its neighbours are held while the hold buffers are routed, as in the
# ECO stage (flow/held_route.tcl).
set hold_on_change [info exists ::env(ECO_KEEPOUT)]
if {$hold_on_change} {
  source [file join $flow_dir held_route.tcl]
  set block [ord::get_db_block]
  held_record
}

set hold_levels {smem_top}
if {$band_plan} {
  lappend hold_levels smem_bank_group smem_collector
}
if {$level ni $hold_levels} {
  puts "hold: none for $level"
  save_stage final
  exit
}

read_spef -corner fast $::env(HOLD_SPEF)
report_corners "ECO stage, sign-off parasitics"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# repairs
# Only the top's own nets take buffers. A net that joins two partition pins
# crosses a channel without rows, and the store beat there is padded inside
# the bank groups (see the bank group's SDC). The port buffers and the clock
# trunk stay as they are.
set top_layer [level_setting $level max_layer]
set_global_routing_layer_adjustment M2-$top_layer 0.25
remove_fillers
global_route -start_incremental
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set held [get_cells -quiet {port_buffer_* trunk_*}]
if {[llength $held]} {
  set_dont_touch $held
}
# On a change, the released cells keep their size too: only the change's
# own cells (eco_cells.txt of the ECO stage) may be resized, and buffers
# added.
set released_held {}
if {$hold_on_change} {
  array set change_cell {}
  set stream [open $out_dir/eco_cells.txt]
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] kind name
    if {$kind eq "added"} {
      set change_cell($name) 1
    }
  }
  close $stream
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists change_cell([$inst getName])] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend released_held $inst
    }
  }
  puts "hold: [llength $released_held] released cells held, [array size change_cell] of the change's free"
}
# Under the band plan the partitions' cells that drive an output pin keep
# their size. The repair once swapped the BUFx2 before three scan outputs
# of the collector for HB1xp67, whose slew at the pins then read 0.099 ns
# at SS against the limit of 0.05 (run 1003). Buffers go in before them.
set drivers {}
if {$band_plan && $level ne "smem_top"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend drivers $inst
      }
    }
  }
  puts "hold: [llength $drivers] drivers of output pins held"
}
set crossing {}
foreach net [[ord::get_db_block] getNets] {
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set on_blocks 1
  foreach term $terms {
    if {![[[$term getInst] getMaster] isBlock]} {
      set on_blocks 0
      break
    }
  }
  if {$on_blocks} {
    $net setDoNotTouch 1
    lappend crossing $net
  }
}
puts "hold: [llength $crossing] nets between partition pins held"
# The margin covers the new buffers' own wires, which the command's
# parasitics do not hold yet.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend masters $inst [$inst getMaster]
  }
}
repair_timing -hold -hold_margin 4
report_corners "hold repair, before routing"

# Only the new and resized cells move.
set locked {}
foreach {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# the new and resized cells, before the fill
set open_cells {}
if {$hold_on_change} {
  array set unchanged {}
  foreach inst $locked {
    set unchanged([$inst getName]) 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists unchanged([$inst getName])]} {
      lappend open_cells $inst
    }
  }
}
global_route -end_incremental

# fill and route
filler_placement {
  DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
}
global_connect
check_placement
if {$hold_on_change} {
  set held_wiring [held_begin $open_cells]
  # With HOLD_DETOUR_MARGIN, nets between partition pins under that hold
  # slack are drawn again with a hairpin (flow/hold_detour.tcl), and held.
  if {[info exists ::env(HOLD_DETOUR_MARGIN)]} {
    source [file join $flow_dir hold_detour.tcl]
    set detours [hold_detours $::env(HOLD_DETOUR_MARGIN) $::env(HOLD_DETOUR_PS_UM)]
    foreach net $detours {
      $net setSpecial
    }
    lset held_wiring 1 [concat [lindex $held_wiring 1] $detours]
  }
}
detailed_route -output_drc $out_dir/hold_drc.rpt -verbose 1 -droute_end_iter 24
if {$hold_on_change} {
  held_end $held_wiring $out_dir/hold_check_drc.rpt
}
if {[llength $held]} {
  unset_dont_touch $held
}
foreach net $crossing {
  $net setDoNotTouch 0
}
foreach inst $released_held {
  $inst setDoNotTouch 0
}
foreach inst $drivers {
  $inst setDoNotTouch 0
}
save_stage final
