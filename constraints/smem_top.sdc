# BANBURY-SMEM top level
# Times in ps, loads in fF.
#
# SIGNOFF_MODE selects func or shift. Without it (the layout flow) the
# functional clocks are timed with scan_en and test_mode free, so that shift
# paths get hold repair too.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period 1000
set fabric_period 2000
set shift_period 10000
if {$mode eq "shift"} {
  set core_period $shift_period
  set fabric_period $shift_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports HCLK]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
if {$mode eq "func"} {
  # Functional mode: scan shift is off and the reset synchronizers are in
  # use, so scan muxes, clock-gate test enables and reset bypasses hold their
  # functional value.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode: the resets bypass their synchronizers. test_mode stays high
  # through a test, and left free it would put the bypass between the
  # synchronizers' stages, which the crossing rules refuse. scan_en is left
  # free, as the tester switches it at the shift clock, so the scan muxes
  # and the clock gates' test enables are timed on both of their inputs.
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# A timing view is written without the driver, which would otherwise be
# counted into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# A slew limit at the outputs, so that repairs leave no small driver behind
# a long wire to a port.
set_max_transition 150 [all_outputs]

# core_clk and HCLK crossings
# The clocks are unrelated, in shift mode too, where the tester drives them
# from separate pins. Fabric to core: the configuration request, through a
# two-stage synchronizer, and the held transfer copy that the core samples
# only after that request. One core period bounds each path, so the copy
# settles before the request has passed its synchronizer.
#
# In shift mode the bounds start at the registers, as scan_en is timed from
# both clocks into the registers of both.
set hclk_launch [get_clocks hclk]
set core_launch [get_clocks core_clk]
if {$mode eq "shift"} {
  set hclk_launch [all_registers -clock hclk]
  set core_launch [all_registers -clock core_clk]
}
set_max_delay 1000 -ignore_clock_latency -from $hclk_launch -to [get_clocks core_clk]
# No hold check between unrelated clocks, as every path ends in a synchronizer or a held copy.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Core to fabric: acknowledge, reload request, busy and idle levels and the
# Gray-coded error counters, each into a two-stage synchronizer. One core
# period keeps a Gray count to one changing bit at the far side.
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
# No hold check between unrelated clocks, as every path ends in a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]
set clocks [get_ports {core_clk HCLK}]
set resets [get_ports {core_rst_n HRESETn}]
set fabric_inputs [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY HRESETn scan_in[8]}]
set fabric_outputs [get_ports {HREADYOUT HRESP HRDATA* scan_out[8]}]

if {$mode eq "shift"} {
  # Shift mode: every input is clocked, the resets too, as the bypass
  # in the reset synchronizers hands them to the scan flops.
  set core_inputs [delete_from_list [all_inputs] [concat $clocks $fabric_inputs]]
  set core_outputs [delete_from_list [all_outputs] $fabric_outputs]
  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_input_delay {*}$fabric -max 2000 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_output_delay {*}$fabric -max 2000 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs

  # scan_en reaches registers of both clocks.
  set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
} else {
  # resets
  # Asserted at any time and released through the two-stage reset
  # synchronizers, so they are timed as asynchronous inputs with one core
  # period to reach the synchronizers.
  set_max_delay 1000 -ignore_clock_latency -from $resets
  # No hold check, as assertion is asynchronous and release is synchronized.
  set_false_path -hold -from $resets
  if {$mode eq "flow"} {
    # The raw resets pass the synchronizers' bypass only with test_mode high,
    # where the tester runs the shift clock, so the flow, which leaves
    # test_mode free, gives those paths the shift period.
    set_max_delay $shift_period -from $resets -through [get_pins {u_core_reset/u_bypass/A2 u_fabric_reset/u_bypass/A2}]
  }

  # request, south edge
  set_input_delay {*}$core -max 450 [get_ports {req_valid req_op req_size* req_signed req_space req_mask* req_addr* req_tag*}]
  set_input_delay {*}$core -min 0 [get_ports {req_valid req_op req_size* req_signed req_space req_mask* req_addr* req_tag*}]
  set_output_delay {*}$core -max 450 [get_ports req_ready]
  set_output_delay {*}$core -min 0 [get_ports req_ready]

  # L2 fill, south edge
  set_input_delay {*}$core -max 550 [get_ports {fill_valid fill_addr* fill_data*}]
  set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr* fill_data*}]
  set_output_delay {*}$core -max 550 [get_ports fill_ready]
  set_output_delay {*}$core -min 0 [get_ports fill_ready]

  # store data, north edge
  set_input_delay {*}$core -max 500 [get_ports {st_valid st_data*}]
  set_input_delay {*}$core -min 0 [get_ports {st_valid st_data*}]
  set_output_delay {*}$core -max 500 [get_ports st_ready]
  set_output_delay {*}$core -min 0 [get_ports st_ready]

  # writeback, north edge
  set_input_delay {*}$core -max 450 [get_ports wb_ready]
  set_input_delay {*}$core -min 0 [get_ports wb_ready]
  set_output_delay {*}$core -max 450 [get_ports {wb_valid wb_tag* wb_beat* wb_last wb_mask* wb_data*}]
  set_output_delay {*}$core -min 0 [get_ports {wb_valid wb_tag* wb_beat* wb_last wb_mask* wb_data*}]

  # pass status to the warp scheduler, west end
  set_output_delay {*}$core -max 400 [get_ports stat_*]
  set_output_delay {*}$core -min 0 [get_ports stat_*]

  # AHB-Lite on HCLK, west end
  set_input_delay {*}$fabric -max 1000 [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}]
  set_input_delay {*}$fabric -min 0 [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}]
  set_output_delay {*}$fabric -max 1000 [get_ports {HREADYOUT HRESP HRDATA*}]
  set_output_delay {*}$fabric -min 0 [get_ports {HREADYOUT HRESP HRDATA*}]

  # scan, west end
  # Chain 8 is the west end's HCLK chain, the others run on core_clk.
  set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[8]}]]
  set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[8]}]]
  set_input_delay {*}$core -max 500 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$fabric -max 500 [get_ports {scan_in[8]}]
  set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$core -max 500 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_output_delay {*}$fabric -max 500 [get_ports {scan_out[8]}]
  set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

  # scan enable and test mode, into both domains
  set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$fabric -max 500 -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]
  if {$mode eq "flow"} {
    # The tester switches scan_en and test_mode only at the shift clock, where
    # shift mode times scan_en. The flow leaves them free for hold repair on the
    # shift paths, and gives their paths the shift period, not the core
    # clock's. The bound also takes the place of the crossings' one for these
    # two ports.
    set_max_delay $shift_period -from [get_ports {scan_en test_mode}]
  }
}
