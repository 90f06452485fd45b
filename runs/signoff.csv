name,figure,value
stc_tile,bench_cycles,4151
stc_tile,bench_sustained_permille,966
stc_tile,cell_area_um2,6289.7
stc_tile,core_area_um2,8626.69
stc_tile,die_area_um2,9032.6
stc_tile,excepted_endpoints,4
stc_tile,exceptions,3
stc_tile,hold_slack_ns,0.007927
stc_tile,period_ns,0.889
stc_tile,power_mw,22.9152
stc_tile,setup_slack_ns,0.000944
stc_tile,synth_cells,31624
stc_tile,timed_endpoints,33986
stc_tile,wire_length_um,230442
stc_top,bench_cycles,4151
stc_top,bench_sustained_permille,966
stc_top,cell_area_um2,6751.14
stc_top,core_area_um2,158421
stc_top,die_area_um2,161984
stc_top,excepted_endpoints,192
stc_top,exceptions,21
stc_top,hold_slack_ns,0.002213
stc_top,max_delays_ns,0.889
stc_top,period_ns,0.889
stc_top,power_mw,300.847
stc_top,setup_slack_ns,0.013183
stc_top,synth_cells,27747
stc_top,timed_endpoints,48926
stc_top,wire_length_um,604362
