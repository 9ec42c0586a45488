# SMEM-T top, synthesis only: the top's SDC and a budget for the fill
# queue's clock-gate enables

source [file join [file dirname [info script]] smem_top.sdc]

# fill_valid into the fill queue's clock gates
# Synthesis times ideal clocks, so it gives fill_valid the whole cycle after
# its 550 ps budget. The gates' own clock pins are tapped early, ahead of
# the subtrees they drive, and in release 1.0 the enable was checked against
# a gate clock 207 ps before the mean that the budget counts from (sign-off
# setup report of run 802, fill_valid to u_fill_queue.u_spare_gate/u_icg,
# -30.8 ps after seven stages of logic). Counted from that clock, less 30 ps
# of uncertainty and the gate's 50 ps setup, the enable is due 713 ps after
# the edge, so synthesis gets exactly that. The limit only tightens the path.
set_max_delay 713 -from [get_ports fill_valid] -to [get_pins {u_fill_queue.*/u_icg/ENA}]
