# Collector partition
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

# store beats from the north edge
# The block's own budgets at its ports, plus 50 ps for the top's port buffer
# and the few microns to the collector. The store data may arrive 40 ps
# before the clock: the top has room only for its port buffers in the 1.7 um
# above the collector, so the hold padding of these 1,025 inputs is the
# collector's, next to its pins.
set_input_delay {*}$core -max 550 [get_ports {st_valid st_data*}]
set_input_delay {*}$core -min -40 [get_ports {st_valid st_data*}]
set_output_delay {*}$core -max 550 [get_ports st_ready]
set_output_delay {*}$core -min 0 [get_ports st_ready]

# writeback to the north edge
set_input_delay {*}$core -max 500 [get_ports wb_ready]
set_input_delay {*}$core -min 0 [get_ports wb_ready]
set_output_delay {*}$core -max 500 [get_ports {wb_valid wb_tag* wb_beat* wb_last wb_mask* wb_data*}]
set_output_delay {*}$core -min 0 [get_ports {wb_valid wb_tag* wb_beat* wb_last wb_mask* wb_data*}]

# store beat to the inner bank groups
# Due at 250 ps, so that the outer groups see it by 400 ps.
set_output_delay {*}$core -max 720 [get_ports {st_west* st_east*}]
# The inner groups take the store beat 30 ps early and pad for it.
set_output_delay {*}$core -min 30 [get_ports {st_west* st_east*}]

# returns from the inner bank groups
set_input_delay {*}$core -max 360 [get_ports {ret_west* ret_east*}]
set_input_delay {*}$core -min 0 [get_ports {ret_west* ret_east*}]

# pass metadata and counter pulses, to and from the top core below
set_input_delay {*}$core -max 300 [get_ports meta*]
set_input_delay {*}$core -min 0 [get_ports meta*]
set_output_delay {*}$core -max 670 [get_ports {st_pushed slot_free}]
set_output_delay {*}$core -min 0 [get_ports {st_pushed slot_free}]

# synchronous reset from the top's reset synchronizer
set_input_delay {*}$core -max 300 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 850 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 820 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
