# Kit views at the slow corner, and loading and saving of stages

source [file join [file dirname [info script]] settings.tcl]

set level $::env(LEVEL)
set out_dir $::env(PNR_OUT)
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {$level eq "smem_top"} {
  foreach partition {smem_bank_group smem_collector} {
    read_lef $::env(PNR_ROOT)/$partition/$partition.lef
  }
}

# slow corner, SS 0.63 V 100 C (the SRAM views are typical only)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

proc load_stage {stage} {
  read_db $::out_dir/$stage.odb
  read_timing
  set_layers
}

# The thin xp cells have poor pin access. Scan flops and clock gates come
# from the scan stage and the RTL, and DFFHQx4 and the low-clocked flops
# have no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}

proc read_timing {} {
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::kit_dont_use
}

proc set_layers {} {
  set top [level_setting $::level max_layer]
  set_routing_layers -signal M2-$top -clock M4-$top
}

proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

source [file join $flow_dir nets.tcl]
