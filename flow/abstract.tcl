# Abstract of a partition for the top floorplan
# ABSTRACT_SOURCE names the stage: placed for the trial, final once routed.

source [file join [file dirname [info script]] kit.tcl]
read_db $out_dir/$::env(ABSTRACT_SOURCE).odb

# The partition owns M1 to M6 over its whole area, so every layer in use is
# closed over the die, and only the pins stay open at the edges.
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
