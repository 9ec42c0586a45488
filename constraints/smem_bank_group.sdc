# Bank group partition, one netlist timed for all four placements
# Times in ps, loads in fF. The budgets are derived in "Partition budgets".
#
# SIGNOFF_MODE selects func or shift. Without it (the layout flow) the
# functional clock is timed with scan_en free, so that shift paths get hold
# repair too.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# test controls
if {$mode eq "func"} {
  # Functional mode: scan shift is off, so the scan muxes and clock-gate test
  # enables hold their functional value.
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free, as the tester switches it at the shift
# clock: the scan muxes and the clock gates' test enables are timed on both
# of their inputs.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
# A timing view is written without the driver, which would otherwise be
# counted into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The next level times its inputs as driven by a BUFx2, which switches in
# about 45 ps into the load above and a channel's wire, so the outputs are
# held to that.
set_max_transition 50 [all_outputs]

# port budgets
# Every output ends in a check of another level, which already takes the
# setup uncertainty, so an output delay is the period less the due time and
# less the uncertainty.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 2500 $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max 2500 [all_outputs]
  set_output_delay {*}$core -min 0 [all_outputs]
  return
}

# pass and store beat from the centre
# Inputs carry the outer group's arrival, the latest of the four places. The
# store beat only feeds the last stages of the write crossbar, so it may come
# later than the pass.
set_input_delay {*}$core -max 300 [get_ports pass_in*]
set_input_delay {*}$core -min 0 [get_ports pass_in*]
set_input_delay {*}$core -max 400 [get_ports st_in*]

# The store beat may arrive 30 ps before the mean clock, so that each group
# pads its own store registers for hold. The collector's store register feeds
# group 1's st_in with no top cell between (the channel has no rows), and
# that path missed hold at the top by 13.3 ps at FF (run 703).
set_input_delay {*}$core -min -30 [get_ports st_in*]

# feedthrough to the outer group
# The output delays leave the inner group 130 ps from pass_in to pass_out and
# from st_in to st_out, port buffers included.
set_output_delay {*}$core -max 540 [get_ports pass_out*]
set_output_delay {*}$core -max 440 [get_ports st_out*]
set_output_delay {*}$core -min 0 [get_ports pass_out*]

# st_out feeds the outer group's st_in, which takes the store beat 30 ps
# early, so the feedthrough needs no hold padding of its own.
set_output_delay {*}$core -min 30 [get_ports st_out*]

# return chain
# ret_out is due at 180 ps, as the outer group must reach the inner group's
# chain_in by 190 ps. chain_in only reaches ret_out, so its figure sets the
# 160 ps that the inner group has from chain_in to ret_out.
set_output_delay {*}$core -max 790 [get_ports ret_out*]
set_output_delay {*}$core -min 0 [get_ports ret_out*]
set_input_delay {*}$core -max 20 [get_ports chain_in*]
set_input_delay {*}$core -min 0 [get_ports chain_in*]

# group strap
# Tied to a constant at the top, so it never switches. The figure only needs
# to keep the bank compare off the critical path.
set_input_delay {*}$core -max 100 [get_ports group_id*]
set_input_delay {*}$core -min 0 [get_ports group_id*]

# synchronous reset from the top's reset synchronizer
set_input_delay {*}$core -max 400 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 850 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 820 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
