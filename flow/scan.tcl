# Scan: scan flops in place of the plain ones, a first global placement,
# then chains stitched by place

source [file join [file dirname [info script]] kit.tcl]
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# scan flops
# The kit's scan flop has no pins in common order with the plain one, so each
# flop is made anew under its own name and wired pin by pin.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  lappend flops $flop
}
global_connect
puts "scan flops: [llength $flops]"

# first placement
global_placement -density [level_setting $level density]

set domains {}
foreach flop $flops {
  dict lappend domains [clock_root [[$flop findITerm CLK] getNet]] $flop
}
dict for {clock members} $domains {
  puts "domain $clock: [llength $members] flops"
}

# chain plan
# Bank groups and the collector have their chains on core_clk. At the top,
# chains 0 to 7 run in the top core and chain 8 in the west end on HCLK.
if {$level eq "smem_top"} {
  set plan {core_clk {0 1 2 3 4 5 6 7} HCLK {8}}
} else {
  set chains {}
  for {set chain 0} {$chain < [level_setting $level chains]} {incr chain} {
    lappend chains $chain
  }
  set plan [dict create core_clk $chains]
}
foreach clock [dict keys $domains] {
  if {![dict exists $plan $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on $clock have no chain"
  }
}

# stitching
# Each domain is cut into vertical strips of equal flop count, one a chain.
# A chain starts at the south, on the side of the scan pins of a partition
# and of the top's south margin, and runs up its strip in bands of 5.4 um,
# snaking across each band.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc chain_order {members} {
  set keyed {}
  foreach flop $members {
    lassign [location $flop] x y
    set band [expr {int($y / 5.4)}]
    set across [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $across $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# The synchronizer wrapper names its first stage stage_1. A chain must not
# end there, or the scan output would follow a metastable flop.
proc is_first_stage {flop} {
  return [string match {*stage_1*} [$flop getName]]
}

proc stitch {chain members} {
  set members [chain_order $members]
  set i [expr {[llength $members] - 1}]
  while {$i > 0 && [is_first_stage [lindex $members $i]]} {
    incr i -1
  }
  set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $::block "scan_chain_${chain}_[llength [$::block getNets]]"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan output low through a buffer, which now takes the
  # tail of the chain.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    set tie [[$old findITerm A] getNet]
    [$old findITerm A] disconnect
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set tie_cell [[driver_of $tie] getInst]
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie
    }
    [$old findITerm A] connect $previous
  } else {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  puts "chain $chain: [llength $members] flops, ending on [[lindex $members end] getName]"
}

dict for {clock chains} $plan {
  set members [dict get $domains $clock]
  set keyed [lsort -real -index 0 [lmap flop $members {list [lindex [location $flop] 0] $flop}]]
  set count [llength $chains]
  set size [expr {int(ceil(double([llength $keyed]) / $count))}]
  if {$size > $max_chain_length} {
    error "$clock chains of $size flops exceed $max_chain_length"
  }
  foreach chain $chains {
    set strip [lrange $keyed [expr {($chain - [lindex $chains 0]) * $size}] [expr {($chain - [lindex $chains 0] + 1) * $size - 1}]]
    stitch $chain [lmap entry $strip {lindex $entry 1}]
  }
}
global_connect

save_stage scan
