# Picture of a routed level

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(PNR_OUT)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {$::env(LEVEL) eq "smem_top"} {
  foreach partition {smem_bank_group smem_collector} {
    read_lef $::env(PNR_ROOT)/$partition/$partition.lef
  }
}
read_def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$out_dir/final.def"}]

# The supply grid is left out, so that the signal routes show. The top is
# drawn at its full length in about 1,500 pixels, a partition at 0.3 um a
# pixel, which keeps its picture under 200 kB.
lassign [ord::get_die_area] x1 y1 x2 y2
save_image -resolution [expr {max(0.3, ($x2 - $x1) / 1500.0)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
