name,figure,value
stc_tile,bench_cycles,4180
stc_tile,bench_sustained_permille,979
stc_tile,cell_area_um2,5513.27
stc_tile,core_area_um2,8626.69
stc_tile,die_area_um2,9032.6
stc_tile,excepted_endpoints,4
stc_tile,exceptions,3
stc_tile,hold_slack_ns,0.002517
stc_tile,period_ns,0.889
stc_tile,power_mw,21.665
stc_tile,setup_slack_ns,0.020371
stc_tile,synth_cells,28202
stc_tile,timed_endpoints,30738
stc_tile,wire_length_um,210351
