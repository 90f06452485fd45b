source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# test controls
# scan_en and test_mode are low in functional mode, which selects the data
# input of every scan flop and hands the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Timing views are written without the driving cell, because the model would
# count it into every arc.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# activation fill port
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
set act_in [get_ports {act_valid act_data*}]
set_input_delay {*}$clk_outside -max 400 $act_in
set_input_delay {*}$clk_outside -min 0 $act_in
set_output_delay {*}$clk_outside -max 400 [get_ports act_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports act_ready]

# weight fill port
set wgt_in [get_ports {wgt_valid wgt_data*}]
set_input_delay {*}$clk_outside -max 445 $wgt_in
set_input_delay {*}$clk_outside -min 0 $wgt_in
set_output_delay {*}$clk_outside -max 445 [get_ports wgt_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports wgt_ready]

# result port
set res_out [get_ports {res_valid res_data*}]
set_output_delay {*}$clk_outside -max 355 $res_out
set_output_delay {*}$clk_outside -min 0 $res_out
set_input_delay {*}$clk_outside -max 355 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]

# scan chains on clk
# the scan ports carry no functional data, so they get a small outside
# budget that keeps them timed without pulling chain ends to the pins
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max 100 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 100 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# Each tile's chains leave through lockup latches that launch on the falling
# edge, into the next tile's scan_in or a scan_out port. A tile's scan_in
# reaches only the SI pin of its chain's first register, which scan_en low
# deselects in this mode, so setup on these hops is judged by the shift
# constraints. Hold is kept. The flat scan-out check (make check-scan-out)
# stands as its proof.
set_false_path -setup -through [get_pins {u_tile_r*_c*/scan_out[*]}]

# AHB-Lite
# the same reference as for clk above
if {[info exists ::flat_port_reference(fclk)]} {
  set fclk_outside [list -clock fclk -reference_pin [get_pins $::flat_port_reference(fclk)]]
} else {
  set fclk_outside [at_mean_arrival fclk]
}
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fclk_outside -max 1000 $ahb_in
set_input_delay {*}$fclk_outside -min 0 $ahb_in
set_output_delay {*}$fclk_outside -max 1000 $ahb_out
set_output_delay {*}$fclk_outside -min 0 $ahb_out

# scan chain on fclk
set_input_delay {*}$fclk_outside -max 100 [get_ports {scan_in[11]}]
set_input_delay {*}$fclk_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fclk_outside -max 100 [get_ports {scan_out[11]}]
set_output_delay {*}$fclk_outside -min 0 [get_ports {scan_out[11]}]

# resets
# rst_n and frst_n are asynchronous at the ports and reach only the reset
# synchronizers of both domains, so they get a one clk period bound and no hold
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n frst_n}]
set_false_path -hold -from [get_ports {rst_n frst_n}]

# clock domain crossing
# job registers cross as held data behind a synchronized toggle and status
# returns as a toggle, so each direction is bounded to one clk period and
# left without a hold check
set_max_delay -ignore_clock_latency 889 -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]

# job crossing synchronizers
# Each side clears its toggle only while it sees the other side in reset,
# through compute_rst_n synchronized into fclk and the fabric's registered
# crossing reset synchronized into clk. A clear travels one reset-state path
# and one toggle path before the receiver leaves reset, and the minimum reset
# length counts each of them at 889 ps. These four first-stage inputs are
# bounded by name, so the reset length keeps its basis if the clock-to-clock
# bound above is ever changed for the job registers.
set_max_delay -ignore_clock_latency 889 -from [get_cells compute_rst_n_reg] -to [get_pins u_compute_sync_fclk.stage1_reg/D]
set_max_delay -ignore_clock_latency 889 -from [get_cells fabric_rst_n_reg] -to [get_pins u_fabric_sync_clk.stage1_reg/D]
set_max_delay -ignore_clock_latency 889 -from [get_cells start_toggle_reg] -to [get_pins u_sequencer.u_start_sync.stage1_reg/D]
set_max_delay -ignore_clock_latency 889 -from [get_cells done_toggle_reg] -to [get_pins u_ahb_regs.u_done_sync.stage1_reg/D]
