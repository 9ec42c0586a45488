# Scan: scan flops in place of the plain ones, a first global placement,
# then chains stitched by place

source [file join [file dirname [info script]] kit.tcl]
source [file join $flow_dir chains.tcl]
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
stitch_chains
global_connect

save_stage scan
