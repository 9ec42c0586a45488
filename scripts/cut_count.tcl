# Nets that must cross each cut of a partition, by cone, from the netlist
#
# Read on a partition's scan stage (the synthesized netlist with its pins and
# macros placed, before placement), with the band plan's sides of the bank
# row (flow/cones.tcl). A net must cross a cut when its terminals (cells by
# their side, ports by their edge, macro pins by the side that they face)
# stand on both sides of it. The east-west cuts count the lines that join the
# two side edges: a feedthrough, a chain that merges a line from each edge,
# or a register that drives a line to each edge. Each must cross a line down
# the middle once, wherever its cells stand.
#
# Output: one line per cut and cone with its count, and a total per cut, as
# "count CUT CONE N". It fails on a cut with nothing counted.

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join $flow_dir cones.tcl]
load_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]

proc tally {cut cone} {
  dict incr ::counts "$cut|$cone"
}

proc port_edge {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 500} {
        return [list west $y]
      }
      if {$x >= [$die xMax] - 500} {
        return [list east $y]
      }
      if {$y <= [$die yMin] + 500} {
        return [list south $y]
      }
      return [list north $y]
    }
  }
  error "port [$bterm getName] has no pin"
}

proc port_bit {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# The pass field that a pass_in bit carries (smem_pkg: kind bits 0 to 5,
# then 32 slots of 16 bits, the fields of slots 8 to 23 carrying fill data
# in a fill pass).
proc pass_field {bit} {
  if {$bit < 6} {
    return "pass kind"
  }
  set slot [expr {($bit - 6) / 16}]
  set field [expr {($bit - 6) % 16}]
  set name [expr {$field == 0 ? "grant" : $field < 6 ? "bank" : $field < 14 ? "row" : "offset"}]
  if {$slot >= 8 && $slot < 24} {
    return "slot $name field (fill data in a fill pass)"
  }
  return "slot $name field"
}

# Bank group: sides of every terminal
proc terminal_sides {net sides} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[cone_test_pin $iterm]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend found [expr {[regexp $::cone_north_pins $pin] ? "bank_north" : "bank_south"}]
    } elseif {[dict exists $sides $inst]} {
      lappend found [dict get $sides $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set side [cone_port_side $bterm]
    if {$side ne ""} {
      lappend found $side
    }
  }
  return [lsort -unique $found]
}

proc cone_of {net sides} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {[regexp {^wd_in} $pin]} {
        return "write data into the banks"
      }
      if {[regexp {^rd_out} $pin]} {
        return "read data out of the banks"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^(addr_in|we_in|ce_in)} $pin]} {
      return "bank address and enables"
    }
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {[regexp {^pass_in} $name]} {
      return [pass_field [port_bit $name]]
    }
    if {[regexp {^(st_in|st_out)} $name]} {
      return "store beat"
    }
    if {[regexp {^(chain_in|ret_out)} $name]} {
      return "return chain"
    }
    return "other port lines"
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set name [cone_name $inst]
    if {[cone_is_register $inst]} {
      regsub {\[[0-9]+\].*$} $name {} name
      return "register $name"
    }
    if {[dict exists $sides $inst]} {
      return "[dict get $sides $inst] logic out"
    }
  }
  return "other"
}

if {$level eq "smem_bank_group"} {
  lassign [cone_sides $block] sides shared
  puts "cone sides: [llength [lsearch -all [dict values $sides] north]] cells north, [llength [lsearch -all [dict values $sides] south]] south, $shared shared or fed by neither"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set found [terminal_sides $net $sides]
    set north [expr {"north" in $found}]
    set south [expr {"south" in $found}]
    set bank_north [expr {"bank_north" in $found}]
    set bank_south [expr {"bank_south" in $found}]
    # the row's north edge: north cells and pins against the row and the south
    if {$north && ($south || $bank_north || $bank_south)} {
      tally "bank row, north edge" [cone_of $net $sides]
    }
    # across the whole row: what faces north against what faces south
    if {($north || $bank_north) && ($south || $bank_south)} {
      tally "bank row, upright through the row" [cone_of $net $sides]
    }
    # the row's south edge
    if {$south && ($north || $bank_north || $bank_south)} {
      tally "bank row, south edge" [cone_of $net $sides]
    }
  }
}

# Bank group: lines to the banks of both halves. The write crossbar of each
# bank stands over its bank, so a net whose logic reaches the write data of
# banks in both halves of the row crosses the middle of the north band
# wherever its driver stands: the slot words (the store beat after the
# read-modify-write select, or the fill data) and the hits.
proc bank_halves {net} {
  set id [$net getId]
  if {[dict exists $::halves $id]} {
    return [dict get $::halves $id]
  }
  dict set ::halves $id {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [cone_test_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^wd_in} [[$iterm getMTerm] getName]]} {
        set box [$inst getBBox]
        lappend found [expr {([$box xMin] + [$box xMax]) / 2 < $::middle ? "west" : "east"}]
      }
      continue
    }
    if {[cone_is_register $inst]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[bank_halves [$out getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::halves $id $found
  return $found
}

if {$level eq "smem_bank_group"} {
  set halves [dict create]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
      continue
    }
    # A net counts where it splits: it reaches both halves, and none of its
    # loads does on its own. Upstream of that point one line can serve
    # both halves, so only the split crosses.
    if {[llength [bank_halves $net]] == 2} {
      set splits 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [cone_is_register $inst]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [bank_halves [$out getNet]]] == 2} {
            set splits 0
          }
        }
      }
      if {!$splits} {
        continue
      }
      tally "north band, east-west" "line to the write data of both halves ([cone_of $net $sides])"
    }
  }
}

# East-west cuts: lines that join the west and east edges.
# An output port whose combinational fan-in reaches an input port on the
# other side edge makes one line; so does a register whose fan-out reaches
# output ports on both side edges, and a gate where lines from input ports on
# both side edges first meet.
proc fanin_ports {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0} {
    return $found
  }
  set inst [$driver getInst]
  if {[cone_is_register $inst]} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[fanin_ports [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc fanout_ports {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cone_is_register $inst]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[fanout_ports [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc side_edges {bterms} {
  set edges {}
  foreach bterm $bterms {
    set edge [lindex [port_edge $bterm] 0]
    if {$edge in {west east}} {
      lappend edges $edge
    }
  }
  return [lsort -unique $edges]
}

proc band_of {bterm} {
  if {$::level ne "smem_bank_group"} {
    return "collector, east-west"
  }
  lassign [port_edge $bterm] edge y
  set row_middle [expr {round(($::bank_row_y + $::bank_height / 2) * $::dbu)}]
  return [expr {$y > $row_middle ? "north band, east-west" : "pass band, east-west"}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [port_edge $bterm] edge
  if {$edge ni {west east}} {
    continue
  }
  set edges [side_edges [fanin_ports [$bterm getNet] 6]]
  if {[llength $edges] == 2 || ($edges ne "" && $edges ne $edge)} {
    regsub {\[[0-9]+\]$} [$bterm getName] {} bus
    tally [band_of $bterm] "line from an input to $bus"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[cone_is_register $inst]} {
    set reached {}
    foreach net $outputs {
      lappend reached {*}[fanout_ports $net 4]
    }
    if {[llength [side_edges $reached]] == 2} {
      regsub {\[[0-9]+\].*$} [cone_name $inst] {} name
      tally [band_of [lindex $reached 0]] "register driving both side edges ($name)"
    }
    continue
  }
  # a gate where lines from both side edges first meet
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![cone_test_pin $iterm]} {
      lappend sources [side_edges [fanin_ports [$iterm getNet] 2]]
    }
  }
  set single {}
  foreach edges $sources {
    if {[llength $edges] == 1} {
      lappend single [lindex $edges 0]
    }
  }
  if {[llength [lsort -unique $single]] == 2} {
    set reached {}
    foreach net $outputs {
      lappend reached {*}[fanout_ports $net 4]
    }
    # A meeting that drives an output port on a side edge is counted there.
    if {![llength [side_edges $reached]]} {
      set anchor [lindex [fanin_ports [[lindex [$inst getITerms] 0] getNet] 6] 0]
      if {$anchor eq ""} {
        set anchor [lindex [$block getBTerms] 0]
      }
      tally [band_of $anchor] "meeting of lines from both side edges"
    }
  }
}

# SRAM band of the collector: the nets of the SRAM pins, by pin
if {$level eq "smem_collector"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      regsub {\[[0-9]+\]$} $pin {} pin
      tally "SRAM band, into or out of the SRAMs" $pin
    }
  }
}

if {![dict size $counts]} {
  error "no net counted on any cut"
}
set totals [dict create]
foreach key [lsort [dict keys $counts]] {
  lassign [split $key |] cut cone
  puts [format "count %-36s %-52s %6d" $cut $cone [dict get $counts $key]]
  dict incr totals $cut [dict get $counts $key]
}
dict for {cut total} $totals {
  puts [format "total %-36s %6d" $cut $total]
}
