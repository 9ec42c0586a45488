# Floorplan: outline, rows, tracks, macros and taps

source [file join [file dirname [info script]] kit.tcl]

# The router's netlist reader takes no parameters on instances, and the top
# netlist gives one to each bank group, which the abstract already fixes. The
# top is read from a copy without them.
set netlist $::env(NETLIST)
set source [open $netlist]
set text [read $source]
close $source
if {[regsub -all {(\n\s*smem_bank_group\s+)#\(\.BANKS\([^)]*\)\)} $text {\1} text]} {
  set netlist $out_dir/netlist.v
  set copy [open $netlist w]
  puts -nonewline $copy $text
  close $copy
}
read_verilog $netlist
link_design $level
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
if {$level eq "smem_top"} {
  source [file join $flow_dir outline_smem_top.tcl]
} else {
  # The core takes the synthesized area, macros included, at the level's
  # starting utilization. Its height is fixed by the outline, so the width
  # follows: a bank group of 5,351 um2 at 48% over 123.93 um of rows is
  # 90.0 um wide, and a collector of 7,461 um2 at 52% over 89.37 um is
  # 160.6 um wide. The die adds the margin, and its width is rounded to an
  # odd number of half M5 pitches so that a mirrored copy keeps its north and
  # south pins on the top's tracks.
  set netlist_area 0.0
  foreach inst [$block getInsts] {
    set netlist_area [expr {$netlist_area + [master_area [$inst getMaster]]}]
  }
  # The width comes from the outline's own height, so that a taller
  # derivative keeps it.
  set die_height [level_setting $level height]
  set core_height [expr {$die_height - 2 * $die_margin}]
  set base_core_height [expr {[level_setting $level base_height] - 2 * $die_margin}]
  set core_width [snap_up [expr {$netlist_area / ([level_setting $level utilization] * $base_core_height)}] $site_width]
  set die_width [expr {[snap_up [expr {2 * $die_margin + $core_width - 0.024}] 0.048] + 0.024}]
  puts [format "outline: netlist %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $netlist_area $core_width $core_height $die_width $die_height \
    [expr {100 * $netlist_area / ($core_width * $core_height)}]]

  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
}

source $platform_dir/openRoad/make_tracks.tcl
set_layers

# macros
source [file join $flow_dir macros_$level.tcl]

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

report_design_area
save_stage floorplan
