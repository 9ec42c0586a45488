# Kit views at several corners, for the steps from the clock tree on

source [file join [file dirname [info script]] settings.tcl]

set level $::env(LEVEL)
set out_dir $::env(PNR_OUT)
set_thread_count $::env(THREADS)

set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

# layouts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
set partitions {}
if {$level eq "smem_top"} {
  set partitions {smem_bank_group smem_collector}
}
foreach partition $partitions {
  read_lef $::env(PNR_ROOT)/$partition/$partition.lef
}

# timing
# slow is SS 0.63 V 100 C, fast FF and typical TT. The SRAM views are
# typical only, and the SDC derates them.
set lib_dir $platform_dir/lib/NLDM
set corner_tag {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  foreach partition $partitions {
    read_liberty -corner $corner $::env(PNR_ROOT)/$partition/${partition}_$corner.lib
  }
}

proc load_stage {stage} {
  read_db $::out_dir/$stage.odb
  read_timing
  set_layers
}

# Behind the tree the SDC measures its port budgets from the registers' mean
# clock arrival, which it finds only with clock_tree_built set. Repairs keep
# to the placement's cells: no thin xp cells or new clock gates, and scan
# flops only resized.
proc read_timing {} {
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL*}
}

# A routed stage is read from its DEF, so that OpenROAD can time it. The
# router's own extraction refuses a layout with shorts, and OpenROAD's
# extracts it as drawn.
proc load_routed {stage} {
  read_def $::out_dir/$stage.def
  read_timing
}

proc set_layers {} {
  set top [level_setting $::level max_layer]
  set_routing_layers -signal M2-$top -clock M4-$top
}

proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

proc report_corners {title} {
  puts "== $title"
  foreach corner $::corners {
    puts [format "%s: setup %.1f ps, tns %.0f ps, hold %.1f ps, tns %.0f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
