# Functional change on the routed top
# The changed registers' cones from the new netlist are built into the
# released database (scripts/eco_cones.py writes the edits), the cells that
# only fed the old cones are removed, and the new cells are placed with
# every other cell locked. Only the nets they touch are routed again.

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_db $::env(RELEASED_ODB)
read_timing
set_layers
set block [ord::get_db_block]
set top_layer [level_setting $level max_layer]

# edits
# New cells and nets take the change's own prefix, so that a second change
# on a changed layout names none like the first's.
set eco_name eco
if {[info exists ::env(ECO_NAME)]} {
  set eco_name $::env(ECO_NAME)
}
set new_cells {}
set old_nets {}
array set eco_net {}

proc eco_new_net {key} {
  global eco_net block eco_name
  if {![info exists eco_net($key)]} {
    set eco_net($key) [odb::dbNet_create $block "${eco_name}_net_$key"]
  }
  return $eco_net($key)
}

# Each new cell starts beside the changed register that eco_cones.py
# names for it.
array set eco_anchor_of {}
proc eco_anchor {name register} {
  set ::eco_anchor_of($name) $register
}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the released layout"
  }
  return $inst
}

proc eco_term {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $term
}

proc eco_cell {master name} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "no cell $master"
  }
  lappend ::new_cells [odb::dbInst_create $::block $found $name]
}

proc eco_pin_net {name pin} {
  set net [[eco_term [eco_instance $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net"
  }
  return $net
}

# An input's logic hangs behind its port buffer.
# A released net named by its drivers in the synthesized netlist, the
# first that the routed database still has.
proc eco_any_net {candidates} {
  foreach candidate $candidates {
    lassign $candidate name pin
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      set net [[eco_term $inst $pin] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "none of the released drivers $candidates is in the layout"
}

proc eco_port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "port_buffer*" [[[lindex $loads 0] getInst] getName]]} {
    set net [[eco_term [[lindex $loads 0] getInst] Y] getNet]
  }
  return $net
}

proc eco_connect {name pin key} {
  [eco_term [eco_instance $name] $pin] connect [eco_new_net $key]
}

# A new cell's input on a released net is fed through a tap buffer that
# stands at the net's driver, one for each such net, so that the released
# net, which may lie on a critical path, takes only the tap's input and a
# short stub, and the long wire to the new cells hangs on the tap. Clock
# pins and nets driven by a register, a port or a partition are joined
# directly.
array set eco_tap {}
set eco_taps 0
proc eco_connect_existing {name pin net} {
  set term [eco_term [eco_instance $name] $pin]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$pin eq "CLK" || $driver eq "NULL" || [[$driver getMaster] isBlock] || [llength [$net getBTerms]]
      || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} {
    $term connect $net
    return
  }
  set key [$net getName]
  if {![info exists ::eco_tap($key)]} {
    eco_cell BUFx2_ASAP7_75t_R "${::eco_name}_tap_$::eco_taps"
    set tap [lindex $::new_cells end]
    [eco_term $tap A] connect $net
    set ::eco_tap($key) [eco_new_net "tap_$::eco_taps"]
    [eco_term $tap Y] connect $::eco_tap($key)
    set ::eco_anchor_of([$tap getName]) [$driver getName]
    incr ::eco_taps
  }
  $term connect $::eco_tap($key)
}

proc eco_reconnect {name pin key} {
  set term [eco_term [eco_instance $name] $pin]
  lappend ::old_nets [$term getNet]
  $term disconnect
  $term connect [eco_new_net $key]
}

proc eco_reconnect_existing {name pin net} {
  set term [eco_term [eco_instance $name] $pin]
  lappend ::old_nets [$term getNet]
  $term disconnect
  $term connect $net
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# dead cells
# A cell whose outputs no longer reach a load is removed, and so on back
# through the old cone. Registers, clock gates and partitions stay.
set removed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {$loads || [[$driver getMaster] isBlock]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend queue [[$term getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] removed"
set stream [open $out_dir/eco_cells.txt w]
foreach inst $new_cells {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $stream "removed $name"
}
close $stream

# placement
# New cells start beside the changed register whose cone holds them, and
# only they move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![info exists eco_anchor_of($name)]} {
    error "no anchor for the new cell $name"
  }
  $inst setLocation {*}[[eco_instance $eco_anchor_of($name)] getLocation]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement

# repairs
# The new cones reach registers and ports across the top core, so their
# nets are buffered to the slew and load limits, and setup is repaired on
# their paths. Every released cell and every net that the change does not
# touch is held as it is: the repairs may only size the new cells and add
# buffers on the touched nets.
foreach inst $locked {
  $inst setDoNotTouch 1
}
array set touched {}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      set touched([$net getName]) 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![info exists touched([$net getName])] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [array size touched] nets touched by the change, [llength $held_nets] others held"
estimate_parasitics -placement
report_corners "after the change, placed"
repair_design
repair_timing -setup -setup_margin 5
report_corners "after the change's repairs"
detailed_placement
check_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# The list of the change's cells is written again: the repairs add buffers
# and may take out a new cell that they find of no use.
array set released {}
foreach inst $locked {
  set released([$inst getName]) 1
}
set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists released([$inst getName])]} {
    lappend added $inst
  }
}
puts "ECO: [llength $added] cells added with the repairs"
set stream [open $out_dir/eco_cells.txt w]
foreach inst $added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $stream "removed $name"
}
close $stream
global_route -end_incremental

# fill and route
filler_placement {
  DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
}
global_connect
check_placement
# The clock trunk's free neighbour tracks are closed to the change's routes:
# a new wire beside the trunk adds coupling to it and moves the partitions'
# clock arrivals, where the store beat into group 1 held hold by 0.1 ps in
# release 1.0. The obstructions touch no released shape and go after routing.
source $::env(ECO_KEEPOUT)
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set keepout {}
foreach rect $eco_keepout {
  lassign $rect layer x1 y1 x2 y2
  lappend keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]]
}
puts "ECO: [llength $keepout] obstructions beside the clock trunk"
detailed_route -output_drc $out_dir/change_drc.rpt -verbose 1 -droute_end_iter 24
foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corners "after the change"
save_stage eco
