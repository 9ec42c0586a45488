# Cones of a bank group and their sides of the bank row (band plan)
#
# Under the band plan each cone of the bank group keeps to one side of its
# bank row. North: the write crossbars, the read crossbar and return
# register, the registers of the sub-word store, and the store and return
# lines, all of which meet the store and return pins above the row and the
# banks' data pins, which face north. South: the row decode, the
# read-modify-write rows and the pass lines, which meet the pass pins and the
# banks' address and enable pins, which face south.
#
# A register belongs to the side of its name. Every other cell takes the
# side of the endpoints that it feeds: the bank pins, the registers and the
# output ports. A cell that feeds both sides (the slot decode, whose hits
# choose both the row and the crossbar's slot) takes, in a few passes, the
# side on which fewer of its nets cross.

set cone_north_registers {^(u_return\.|merge_data|merge_banks|merge_offsets|merge_member|merge_size_byte|merge_cycle)}
set cone_south_registers {^g_bank\[[0-9]+\]\.u_slice\.(merge_row|merge_pending)}
set cone_north_pins {^(wd_in|rd_out)}
set cone_south_pins {^(addr_in|we_in|ce_in)}
set cone_north_ports {^(st_in|st_out|chain_in|ret_out)\[}
set cone_south_ports {^(pass_in|pass_out|scan_in|scan_out|core_rst_n|scan_en|group_id)}

# Clock and scan pins join every cone, so they take no part in its side.
proc cone_test_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {CLK clk SE SI}}]
}

proc cone_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc cone_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# side of a register, clock gate or macro by its name, or "" for the rest
proc cone_register_side {inst} {
  set name [cone_name $inst]
  if {[[$inst getMaster] isBlock]} {
    return bank
  }
  # A clock gate takes the side of the registers that it clocks.
  regsub {/u_icg$} $name {} name
  if {[regexp $::cone_north_registers $name] || [regexp {^u_merge_gate$} $name]} {
    return north
  }
  if {[regexp $::cone_south_registers $name] || [regexp {^g_bank\[[0-9]+\]\.u_slice\.u_merge_gate$} $name]} {
    return south
  }
  return ""
}

# The side that a net's load pin stands for, or "" for a load inside a cone.
proc cone_load_side {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp $::cone_north_pins $pin]} {
      return north
    }
    if {[regexp $::cone_south_pins $pin]} {
      return south
    }
    return ""
  }
  if {[cone_is_register $inst]} {
    return [cone_register_side $inst]
  }
  return ""
}

proc cone_port_side {bterm} {
  set name [$bterm getName]
  if {[regexp $::cone_north_ports $name]} {
    return north
  }
  if {[regexp $::cone_south_ports $name]} {
    return south
  }
  return ""
}

# Walks back from every endpoint through the logic that feeds it, and marks
# each cell with the sides that it feeds. Returns a dict of instance to
# north or south, for every cell that is not a macro or clock-tree cell.
proc cone_sides {block {preset {}}} {
  set feeds [dict create]
  set queue {}
  # endpoints
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [cone_test_pin $iterm]} {
        continue
      }
      set side [cone_load_side $iterm]
      if {$side ne "" && $side ne "bank"} {
        lappend queue [list [$iterm getNet] $side]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      set side [cone_port_side $bterm]
      if {$side ne ""} {
        lappend queue [list [$bterm getNet] $side]
      }
    }
  }
  # backward walk through combinational cells
  set seen [dict create]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net side
      set key "[$net getId],$side"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[cone_is_register $inst]} {
        continue
      }
      dict set feeds $inst $side 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [list [$iterm getNet] $side]
        }
      }
    }
    set queue $next
  }

  # sides
  set sides [dict create]
  set shared {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[dict exists $preset $inst]} {
      dict set sides $inst [dict get $preset $inst]
      continue
    }
    if {[cone_is_register $inst]} {
      set side [cone_register_side $inst]
      if {$side ne ""} {
        dict set sides $inst $side
        continue
      }
    }
    if {![dict exists $feeds $inst]} {
      # fed by no endpoint of either side: decided below
      continue
    }
    set marks [dict keys [dict get $feeds $inst]]
    if {[llength $marks] == 1} {
      dict set sides $inst [lindex $marks 0]
    } else {
      dict set sides $inst south
      lappend shared $inst
    }
  }
  # Shared cells and the rest take the side where fewer of their nets
  # cross.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $sides $inst] && [[$inst getMaster] getType] eq "CORE"
        && ![$inst isFixed]} {
      dict set sides $inst south
      lappend shared $inst
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst $shared {
      set here [dict get $sides $inst]
      set there [expr {$here eq "north" ? "south" : "north"}]
      set cost_here 0
      set cost_there 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [cone_test_pin $iterm]} {
          continue
        }
        set others [cone_net_sides $net $sides $inst]
        if {[llength $others] == 0} {
          continue
        }
        if {$there in $others} {
          incr cost_here
        }
        if {$here in $others} {
          incr cost_there
        }
      }
      if {$cost_there < $cost_here} {
        dict set sides $inst $there
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  return [list $sides [llength $shared]]
}

# The sides of a net's other terminals: cells, ports and bank pins.
proc cone_net_sides {net sides skip} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} {
      continue
    }
    if {[dict exists $sides $inst]} {
      lappend found [dict get $sides $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      set side [cone_load_side $iterm]
      if {$side eq "" && [regexp $::cone_north_pins [[$iterm getMTerm] getName]]} {
        set side north
      }
      if {$side ne ""} {
        lappend found $side
      }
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
