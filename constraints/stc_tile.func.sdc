# clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port drive and load
# Timing views are written without the driving cell, because the model would
# count it into every arc. The load is a 10 um channel wire and one input pin.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# tile to tile hops
# A hop runs from an input register of one tile, across that tile to its east
# or south pin, through at most 10 um of channel, into the input register of
# the neighbour. Of the 862 ps left after setup uncertainty, the sending tile
# gets 310 ps, the channel 40 ps and the receiving tile 512 ps, so inputs
# arrive 350 ps after the clock and outputs are required 552 ps before it.
# For hold, neighbouring tiles may be clocked 30 ps apart. Inputs are taken to
# change no earlier than 40 ps after the clock, so the sending tile must hold
# its outputs for 70 ps, which an output minimum of -62 ps and the 8 ps hold
# uncertainty demand.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hop_inputs [get_ports {act_in[*] act_ctl_in[*] wgt_in[*] wgt_vld_in res_in[*] pos_in[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max 350 $hop_inputs
set_input_delay {*}$outside -min 40 $hop_inputs

set hop_outputs [get_ports {act_out[*] act_ctl_out[*] wgt_out[*] wgt_vld_out res_out[*] pos_out[*] credit scan_out[*]}]
set_output_delay {*}$outside -max 552 $hop_outputs
set_output_delay {*}$outside -min -62 $hop_outputs

# Scan outputs change only while shifting and their lockup latches launch on
# the falling edge. Setup is judged by the shift constraints, hold is kept.
# The flat scan-out check (make check-scan-out) traces every path through
# these ports on the top's netlists, with scan_en at 0, and finds that each
# ends at a scan input whose enable is low or at a top scan_out port.
set_false_path -setup -to [get_ports {scan_out[*]}]
