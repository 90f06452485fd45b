source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# test controls
# shift holds scan_en and test_mode high, so every flop takes its scan input
# and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the rams have a typical view only, so they carry 10% in place of 5%
# Their setup and hold values are typical too, so both are raised by 10%
# (an early check derate scales the hold value, a late one the setup value).
foreach ram {fakeram7_256x256 fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$ram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$ram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$ram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$ram]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports on clk
# The port budgets count from the mean clock arrival at the top's own
# registers, as sign-off reads the top with the tiles as macros. The flat
# check of both levels (scripts/flat_timing.tcl), where the tiles' registers
# would join that mean, names the register that the top's own analysis
# chose in flat_port_reference; no other session sets it.
if {[info exists ::flat_port_reference(clk)]} {
  set clk_outside [list -clock clk -reference_pin [get_pins $::flat_port_reference(clk)]]
} else {
  set clk_outside [at_mean_arrival clk]
}
set clk_in [get_ports {act_valid act_data* wgt_valid wgt_data* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_out [get_ports {act_ready wgt_ready res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max 4000 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max 4000 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# ports on fclk
# the same reference as for clk above
if {[info exists ::flat_port_reference(fclk)]} {
  set fclk_outside [list -clock fclk -reference_pin [get_pins $::flat_port_reference(fclk)]]
} else {
  set fclk_outside [at_mean_arrival fclk]
}
set fclk_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[11]}]
set fclk_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[11]}]
set_input_delay {*}$fclk_outside -max 4000 $fclk_in
set_input_delay {*}$fclk_outside -min 0 $fclk_in
set_output_delay {*}$fclk_outside -max 4000 $fclk_out
set_output_delay {*}$fclk_outside -min 0 $fclk_out

# resets
# rst_n and frst_n are asynchronous at the ports and reach only the reset
# synchronizers of both domains, so they get a one clk period bound and no hold
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n frst_n}]
set_false_path -hold -from [get_ports {rst_n frst_n}]

# clock domain crossing
# the chains never mix clocks, and functional crossings are held data behind
# a synchronized toggle or a reset state into a two-stage synchronizer, so each
# direction keeps the functional bound and no hold
set_max_delay -ignore_clock_latency 889 -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
