# Abstract of a placed partition for the top floorplan

source [file join [file dirname [info script]] kit.tcl]
read_db $out_dir/placed.odb

# The partition owns M1 to M6 over its whole area, so every layer in use is
# closed over the die, and only the pins stay open at the edges.
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
