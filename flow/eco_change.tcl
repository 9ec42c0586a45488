# Functional change on the routed top
# The changed registers' cones from the new netlist are built into the
# released database (scripts/eco_cones.py writes the edits), the cells that
# only fed the old cones are removed, and the new cells are placed with
# every other cell locked. Only the nets they touch are routed again.

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] nets.tcl]
source [file join [file dirname [info script]] held_route.tcl]
read_db $::env(RELEASED_ODB)
read_timing
set_layers
set block [ord::get_db_block]
held_record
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

# A new register keeps its name from the netlist, with its brackets escaped
# as the database holds those of the cells that it read from the layout: a
# name stored bare is written so to the DEF and then matches nothing in the
# parasitics, whose names come escaped.
proc eco_db_name {name} {
  if {[string first "\\\[" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

# Each new cell starts beside the changed register that eco_cones.py
# names for it.
array set eco_anchor_of {}
proc eco_anchor {name register} {
  set ::eco_anchor_of([eco_db_name $name]) $register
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
  lappend ::new_cells [odb::dbInst_create $::block $found [eco_db_name $name]]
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

# A released net may reach the new cells' corner of the core only through a
# chain of repeaters. With ECO_CUT_COPIES=nearest, a new cell's input takes
# the copy of the signal, among the nets of that repeater tree, whose driver
# stands nearest to the register that the cell is anchored at, so that the
# change does not draw a second long wire beside the first. Without it (as
# release 1.1 was built) the cut net itself is taken.
set eco_cut_copies exact
if {[info exists ::env(ECO_CUT_COPIES)]} {
  set eco_cut_copies $::env(ECO_CUT_COPIES)
}
if {$eco_cut_copies ni {exact nearest}} {
  error "ECO_CUT_COPIES is $eco_cut_copies, not exact or nearest"
}
set eco_copies_taken 0

# A repeater: a one-input, non-inverting buffer that the flow may have put
# anywhere on the net, and not a port buffer or a clock trunk cell.
proc eco_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB)} $master] && ![regexp {^(port_buffer|trunk_)} [$inst getName]]}]
}

proc eco_is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Ranks compare element by element, as numbers.
proc eco_rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# The signal's tree: up from the cut net through the repeaters and
# inverters that drive it, and down from there through those that it
# drives, each net with its polarity against the cut net. A net of the
# other polarity is taken through a new inverter. The nearest driver wins;
# another net than the cut net counts 10 um farther, and one of the other
# polarity 20 um more, so that a copy is taken only where it saves wire.
proc eco_nearest_copy {net name} {
  if {$::eco_cut_copies ne "nearest" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    return [list $net 0]
  }
  set root $net
  set root_inverted 0
  for {set guard 0} {$guard < 100} {incr guard} {
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![eco_is_repeater $inst] && ![eco_is_inverter $inst]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]
        || [[$input getNet] getSigType] eq "CLOCK"} {
      break
    }
    set root [$input getNet]
    set root_inverted [expr {$root_inverted ^ [eco_is_inverter $inst]}]
  }
  set anchor [[eco_instance $::eco_anchor_of([eco_db_name $name])] getLocation]
  set best [list $net 0]
  set best_rank ""
  set queue [list [list $root $root_inverted]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 200} {
    lassign [lindex $queue 0] candidate inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$candidate getName]]} {
      continue
    }
    dict set seen [$candidate getName] 1
    set driver [driver_of $candidate]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      set rank [list [expr {$distance + 20000 * $inverted + 10000 * ($candidate ne $net)}] $inverted [expr {$candidate ne $net}]]
      if {$best_rank eq "" || [eco_rank_less $rank $best_rank]} {
        set best [list $candidate $inverted]
        set best_rank $rank
      }
    }
    foreach term [$candidate getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || (![eco_is_repeater $inst] && ![eco_is_inverter $inst])} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [eco_is_inverter $inst]}]]
      }
    }
  }
  if {[lindex $best 0] ne $net} {
    incr ::eco_copies_taken
  }
  return $best
}

proc eco_connect_existing {name pin net} {
  set term [eco_term [eco_instance $name] $pin]
  set inverted 0
  if {$pin ne "CLK"} {
    lassign [eco_nearest_copy $net $name] net inverted
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {!$inverted && ($pin eq "CLK" || $driver eq "NULL" || [[$driver getMaster] isBlock] || [llength [$net getBTerms]]
      || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]])} {
    $term connect $net
    return
  }
  set key [expr {$inverted ? "!" : ""}][$net getName]
  if {![info exists ::eco_tap($key)]} {
    eco_cell [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] "${::eco_name}_tap_$::eco_taps"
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
# ECO_EDITS lists the edit files in order: the changed cones that
# scripts/eco_cones.py writes, then any written by hand.
foreach edits $::env(ECO_EDITS) {
  source $edits
}

# pin swaps
# ECO_PIN_SWAPS names released two-input gates of one function in both
# inputs (AND2, OR2 and the like) whose inputs A and B trade nets, so that
# a late signal takes the faster pin. The cell keeps its size and place;
# its two input nets are routed again.
if {[info exists ::env(ECO_PIN_SWAPS)]} {
  foreach name $::env(ECO_PIN_SWAPS) {
    set inst [eco_instance $name]
    if {![regexp {^(AND|OR|NAND|NOR|XOR|XNOR)2x} [[$inst getMaster] getName]]} {
      error "ECO_PIN_SWAPS: $name is a [[$inst getMaster] getName], not a gate of two like inputs"
    }
    set a [eco_term $inst A]
    set b [eco_term $inst B]
    set net_a [$a getNet]
    set net_b [$b getNet]
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
    puts "ECO: $name takes [$net_b getName] on A and [$net_a getName] on B"
  }
}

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
if {$eco_cut_copies eq "nearest"} {
  puts "ECO: $eco_copies_taken inputs joined to a nearer copy of their cut net"
}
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

# With ECO_START=centroid, each new cell but the taps then moves to the mean
# of the places of the cells that its nets join, a round at a time for all
# cells at once, so that a cone spreads along the paths between its inputs
# and its register rather than piling up at the register, where the
# legalizer would push most of it far off into the next free rows. A net
# of over 30 pins counts by its driver alone. Taps stay at their drivers,
# and new registers start at the leaf buffer of the clock net that they
# joined: moved with the rest, or left at a register of the other clock,
# two synchronizer stages drew 333 and 561 ps of clock slew at SS.
set eco_start anchor
if {[info exists ::env(ECO_START)]} {
  set eco_start $::env(ECO_START)
}
if {$eco_start ni {anchor centroid}} {
  error "ECO_START is $eco_start, not anchor or centroid"
}
if {$eco_start eq "centroid"} {
  set spot {}
  set movable {}
  foreach inst $new_cells {
    if {[string match "${eco_name}_tap_*" [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [driver_of [$clock getNet]] ne "NULL"} {
        $inst setLocation {*}[[[driver_of [$clock getNet]] getInst] getLocation]
      }
      continue
    }
    lappend movable $inst
    dict set spot [$inst getName] [$inst getLocation]
  }
  set core [$block getCoreArea]
  for {set round 0} {$round < 30} {incr round} {
    set next {}
    foreach inst $movable {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        set others {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend others $other
          }
        }
        if {[llength $others] > 30} {
          set driver [driver_of $net]
          set others [expr {$driver eq "NULL" || [$driver getInst] eq $inst ? {} : [list $driver]}]
        }
        if {![llength $others]} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        foreach other $others {
          set other_inst [$other getInst]
          set name [$other_inst getName]
          if {[dict exists $spot $name]} {
            lassign [dict get $spot $name] x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
        }
        set sum_x [expr {$sum_x + $net_x / [llength $others]}]
        set sum_y [expr {$sum_y + $net_y / [llength $others]}]
        incr count
      }
      if {$count} {
        set x [expr {min(max(round($sum_x / $count), [$core xMin]), [$core xMax])}]
        set y [expr {min(max(round($sum_y / $count), [$core yMin]), [$core yMax])}]
        dict set next [$inst getName] [list $x $y]
      }
    }
    set spot [dict merge $spot $next]
  }
  foreach inst $movable {
    $inst setLocation {*}[dict get $spot [$inst getName]]
  }
  puts "ECO: [llength $movable] new cells started at the mean of their nets' cells"
}

# scan
# With ECO_SCAN=1 every plain flop of the top (the change's new registers,
# and any that an earlier change added without scan) becomes the scan flop
# of its size and flavour under its own name, as in the scan stage
# (flow/scan.tcl), and joins a chain of its own clock domain once it is
# placed. The reset synchronizers' flops have an asynchronous reset and no
# scan twin, and stay as they are.
set eco_scan [expr {[info exists ::env(ECO_SCAN)] && $::env(ECO_SCAN)}]
set scan_flops {}
if {$eco_scan} {
  set converted {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    set index [lsearch -exact $new_cells $inst]
    if {$index >= 0} {
      set new_cells [lreplace $new_cells $index $index]
    } else {
      set index [lsearch -exact $locked $inst]
      if {$index < 0} {
        error "$name is neither new nor released"
      }
      set locked [lreplace $locked $index $index]
      lappend converted $name
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lappend new_cells $flop
    lappend scan_flops $flop
  }
  puts "ECO: [llength $scan_flops] plain flops made scan flops, [llength $converted] of them released ([join $converted {, }])"
}

global_connect
detailed_placement
check_placement

# Each scan flop goes in front of the released scan flop of its clock
# domain where the detour costs least: the distance from the new flop to
# that flop and to the driver of its scan input, less the distance between
# those two. It takes that flop's scan input net and its scan enable net,
# and its own output then feeds that flop's scan input. A scan input that
# a partition's scan output drives stays as it is.
proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
if {$eco_scan} {
  set eco_scan_outputs 0
  array set is_scan_new {}
  foreach flop $scan_flops {
    set is_scan_new([$flop getName]) 1
  }
  set released_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists is_scan_new([$inst getName])]} {
      lappend released_flops [list $inst [clock_root [[$inst findITerm CLK] getNet]]]
    }
  }
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops] {
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    set here [$flop getLocation]
    set best {}
    foreach entry $released_flops {
      lassign $entry next next_domain
      if {$next_domain ne $domain} {
        continue
      }
      set link [[$next findITerm SI] getNet]
      if {$link eq "NULL"} {
        continue
      }
      set driver [driver_of $link]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set from [[$driver getInst] getLocation]
      set to [$next getLocation]
      set cost [expr {[eco_distance $here $to] + [eco_distance $here $from] - [eco_distance $from $to]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $next $link]
      }
    }
    if {![llength $best]} {
      error "no chain of [$flop getName]'s clock domain $domain"
    }
    lassign $best cost next link
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [eco_new_net "scan_[incr eco_scan_outputs]"]
      [$flop findITerm QN] connect $output
    }
    set enable [[$next findITerm SE] getNet]
    if {$enable eq "NULL"} {
      error "[$next getName] has no scan enable"
    }
    [$flop findITerm SE] connect $enable
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$next findITerm SI] connect $output
    puts "ECO: [$flop getName] on $domain's chain before [$next getName], [format %.1f [expr {double($cost) / [$block getDbUnitsPerMicron]}]] um of detour"
  }
}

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
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin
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
# The route of the change's nets, as a procedure, since a repair on the
# routed change routes again.
proc eco_route {name open_cells} {
  filler_placement {
    DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
    FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
  }
  global_connect
  check_placement
  # The clock trunk's free neighbour tracks are closed to the change's routes:
  # a new wire beside the trunk adds coupling to it and moves the partitions'
  # clock arrivals, where the store beat into group 1 held hold by 0.1 ps in
  # release 1.0. The obstructions touch no released shape and go after
  # routing. The trunk and its neighbours are held as flow/held_route.tcl
  # says.
  set held [held_begin $open_cells]
  detailed_route -output_drc $::out_dir/${name}_drc.rpt -verbose 1 -droute_end_iter 24
  held_end $held $::out_dir/${name}_check_drc.rpt
}
eco_route change $added
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners "after the change"

# repair on the routed change
# With ECO_ROUTED_REPAIR=1 setup is repaired once more on the routed change,
# with the router's extraction, which reads more capacitance than the
# sign-off command's: the placement's estimate read a path from the fabric
# side through the port hold 81 ps inside its bound where the sign-off
# parasitics put it 21 ps outside. Released cells and nets are held as
# before, the cells that the repair sizes or adds are placed, and the
# nets that they touch are routed again.
if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR)} {
  remove_fillers
  global_route -start_incremental
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  array unset touched
  foreach inst $added {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        set touched([[$term getNet] getName]) 1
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
  # The repair goes by the worst end, and the worst ends of the changed top
  # are released paths on which no cell may change (release 1.0's fill_valid
  # path), so the repair stopped with the change's own path still short.
  # Ends whose worst path holds none of the change's cells are taken out of
  # this session's timing for the repair; no later step reads it, and the
  # sign-off command times them as before.
  array set is_added {}
  foreach inst $added {
    set is_added([$inst getName]) 1
  }
  set released_ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
    set ours 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_name [get_cells -quiet -of_objects $pin]} cell] || $cell eq ""} {
        continue
      }
      if {[info exists is_added($cell)]} {
        set ours 1
        break
      }
    }
    if {!$ours} {
      lappend released_ends [get_property $path endpoint]
    }
  }
  puts "ECO: [llength $released_ends] ends short of the margin on released paths alone left out of the repair"
  if {[llength $released_ends]} {
    set_false_path -to $released_ends
  }
  repair_timing -setup -setup_margin $setup_margin
  report_corners "after the repair on the routed change"
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists released([$inst getName])]} {
      lappend added $inst
    }
  }
  puts "ECO: [llength $added] cells added after the repair on the routed change"
  set stream [open $out_dir/eco_cells.txt w]
  foreach inst $added {
    puts $stream "added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach name $removed {
    puts $stream "removed $name"
  }
  close $stream
  global_route -end_incremental
  eco_route repair $added
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_corners "after the repair, routed"
}
save_stage eco
