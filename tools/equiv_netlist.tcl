# Placed netlist for the equivalence check

read_db $::env(PLACED_ODB)
write_verilog $::env(NETLIST)

# checked copy
# The RTL ties scan_out low, while the stitched chains drive it from their
# last flops, so the copy drops these ports as the reference does. The tap
# cells go too, so that any instance the checker drops stands out.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(CHECKED_NETLIST)
