# Repair settings of the router for the band plan's collector, read by the
# repair on the global routes and by the ECO stage (REPAIR_HOOK).
# At +30.8% the repair on the global routes stopped by its price of area
# ("further steps gained less than they cost", RSZ-9933) with a fifth of the
# core free. Area counts for little in the taller outline, so 1% of period
# is priced at 20% of area, and the repair goes on to the other ends within
# reach. The bank group keeps the default price: its north band has no room
# for what the lower price adds (+6.7% of area, 2,156 buffers), and its
# detailed route then left 2,818 markers after the first call and 2,563
# after the second, against 145 and 44 without the repair (run 1003).
if {$level eq "smem_collector"} {
  set_opt_config -area_per_period 20 -close_reachable 1
}
