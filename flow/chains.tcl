# Scan chains stitched by place, after the first global placement and again
# after the final one

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

# chain plan
# Bank groups and the collector have their chains on core_clk. At the top,
# chains 0 to 7 run in the top core and chain 8 in the west end on HCLK.
proc chain_plan {} {
  if {$::level eq "smem_top"} {
    return {core_clk {0 1 2 3 4 5 6 7} HCLK {8}}
  }
  set chains {}
  for {set chain 0} {$chain < [level_setting $::level chains]} {incr chain} {
    lappend chains $chain
  }
  return [dict create core_clk $chains]
}

proc scan_domains {plan} {
  set domains {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  dict for {clock members} $domains {
    if {![dict exists $plan $clock]} {
      error "[llength $members] scan flops on $clock have no chain"
    }
    puts "domain $clock: [llength $members] flops"
  }
  return $domains
}

# stitching
# The flops nearest to a chain's scan pins start and end it, so that the
# ports' budgets at the core clock hold in the functional mode too. The other
# flops of a domain are cut into vertical strips of equal count, one a chain.
# A chain runs up the west half of its strip and down the east half, in bands
# of 5.4 um, snaking across each band, so that it leaves and rejoins its
# strip in the south, where the scan pins of a partition are.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc pin_location {port} {
  set box [lindex [[lindex [[$::block findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The synchronizer wrapper names its first stage stage_1. A chain must not
# end there, or the scan output would follow a metastable flop.
proc is_first_stage {flop} {
  return [string match {*stage_1*} [$flop getName]]
}

proc take_nearest {members_var port allow_first_stage} {
  upvar $members_var members
  lassign [pin_location $port] px py
  set best -1
  set best_distance 1e9
  for {set i 0} {$i < [llength $members]} {incr i} {
    set flop [lindex $members $i]
    if {!$allow_first_stage && [is_first_stage $flop]} {
      continue
    }
    lassign [location $flop] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set flop [lindex $members $best]
  set members [lreplace $members $best $best]
  return $flop
}

proc snake {members direction} {
  set keyed {}
  foreach flop $members {
    lassign [location $flop] x y
    set band [expr {int($y / 5.4)}]
    set across [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $band}] $across $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc strip_order {members} {
  set by_x [lmap entry [lsort -real -index 0 [lmap flop $members {list [lindex [location $flop] 0] $flop}]] {lindex $entry 1}]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] -1]]
}

# A chain starts behind the port buffer of its scan input, where there is
# one.
proc chain_entry {chain} {
  set net [port_net "scan_in\[$chain\]"]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc stitch {chain members} {
  set previous [chain_entry $chain]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $::block "scan_chain_${chain}_[llength [$::block getNets]]"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan output low through a buffer, which takes the tail
  # of the chain.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    set tie [[$old findITerm A] getNet]
    [$old findITerm A] disconnect
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set tie_cell [[driver_of $tie] getInst]
      if {[string match TIE* [[$tie_cell getMaster] getName]]} {
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
      }
    }
    [$old findITerm A] connect $previous
  } else {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  puts "chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

proc stitch_chains {} {
  set plan [chain_plan]
  set domains [scan_domains $plan]
  dict for {clock members} $domains {
    foreach flop $members {
      [$flop findITerm SI] disconnect
    }
  }
  dict for {clock chains} $plan {
    set members [dict get $domains $clock]
    set heads {}
    set tails {}
    foreach chain $chains {
      dict set heads $chain [take_nearest members "scan_in\[$chain\]" 1]
      dict set tails $chain [take_nearest members "scan_out\[$chain\]" 0]
    }
    set keyed [lsort -real -index 0 [lmap flop $members {list [lindex [location $flop] 0] $flop}]]
    set size [expr {int(ceil(double([llength $keyed]) / [llength $chains]))}]
    if {$size + 2 > $::max_chain_length} {
      error "$clock chains of [expr {$size + 2}] flops exceed $::max_chain_length"
    }
    foreach chain $chains {
      set first [expr {($chain - [lindex $chains 0]) * $size}]
      set strip [lmap entry [lrange $keyed $first [expr {$first + $size - 1}]] {lindex $entry 1}]
      stitch $chain [concat [list [dict get $heads $chain]] [strip_order $strip] [list [dict get $tails $chain]]]
    }
  }
}
