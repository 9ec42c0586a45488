# Picture of a placed level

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
read_def $out_dir/placed.def

# A partition is drawn with its cells and macros, at 0.25 um a pixel, below
# which the cells vanish. The top is too long for that within a few hundred
# kilobytes, so it shows the placement density over its floorplan.
lassign [ord::get_die_area] x1 y1 x2 y2
if {$::env(LEVEL) eq "smem_top"} {
  save_image -resolution [expr {($x2 - $x1) / 1000.0}] -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE)
} else {
  save_image -resolution 0.25 -display_option {Layers/* false} $::env(PICTURE)
}
