# Bank row of the bank group

# The eight banks stand in one row, in pairs whose pin edges face a shared
# channel: the left bank of a pair is mirrored, so its pins are on its right.
# The pairs stand back to back and at the core edges, which leaves the width
# beside the banks to the four channels.
set bank_master [level_setting $level macro]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  $inst getName
}]]
set bank_width [microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set channel [snap_down [expr {($core_right - $core_left - [llength $banks] * $bank_width) / ([llength $banks] / 2)}] 0.054]
puts [format "bank row: %d banks, channels of %.3f um at y %.2f um" [llength $banks] $channel $bank_row_y]
if {$channel < 4.0} {
  error "bank channels of [format %.2f $channel] um leave no room for the pins"
}

# Under the band plan every bank is mirrored about its x axis as well
# (bank_orientations), at its own row (bank_row_y).
lassign $bank_orientations left_orientation right_orientation
set x $core_left
foreach {left right} $banks {
  place_macro -macro_name $left -location [list $x $bank_row_y] -orientation $left_orientation -exact
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name $right -location [list $x $bank_row_y] -orientation $right_orientation -exact
  set x [expr {$x + $bank_width}]
}

set macro_halo_x 0.864
set macro_halo_y 0.54

# pin channels
# The channels hold the hold buffers of the bank inputs, but the placer would
# fill them with crossbar logic and choke the pin escapes. The end caps at
# the row ends stay outside the blockage.
foreach {left right} $banks {
  set x1 [expr {[microns [[[$block findInst $left] getBBox] xMax]] + $macro_halo_x + 0.216}]
  set x2 [expr {[microns [[[$block findInst $right] getBBox] xMin]] - $macro_halo_x - 0.216}]
  create_blockage -region [list $x1 $bank_row_y $x2 [expr {$bank_row_y + $bank_height}]] -max_density 40
}
