# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift holds scan enable and test mode high, which also opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port drive and load
# Timing views are written without the driving cell, because the model would
# count it into every arc.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional hops
set hop_inputs [get_ports {act_in[*] act_ctl_in[*] wgt_in[*] wgt_vld_in res_in[*] pos_in[*] rst_n}]
set_input_delay {*}$outside -max 350 $hop_inputs
set_input_delay {*}$outside -min 40 $hop_inputs

set hop_outputs [get_ports {act_out[*] act_ctl_out[*] wgt_out[*] wgt_vld_out res_out[*] pos_out[*] credit}]
set_output_delay {*}$outside -max 552 $hop_outputs
set_output_delay {*}$outside -min -62 $hop_outputs

# scan chain
# A chain leaves the sending tile through a lockup latch that opens on the
# falling edge, so scan data crosses the hop half a period later than
# functional data (5000 ps plus the 350 ps of the hop).
set_input_delay {*}$outside -max 5350 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4663 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -62 [get_ports {scan_out[*]}]
