name,figure,value
hist_tile,bench_cycles,106104
hist_tile,bench_frames_measured,3
hist_tile,bench_idle_from_ns,85556.1
hist_tile,bench_idle_to_ns,260084
hist_tile,bench_load_from_ns,3593.4
hist_tile,bench_load_to_ns,467831
hist_tile,bench_mpixel_per_s,275.028
hist_tile,cell_area_um2,331006
hist_tile,core_area_um2,936684
hist_tile,die_area_um2,953812
hist_tile,excepted_endpoints,0
hist_tile,exceptions,4
hist_tile,hold_slack_ns,0.052528
hist_tile,period_ns,7.272
hist_tile,power_mw,17.2202
hist_tile,setup_slack_ns,0.336998
hist_tile,synth_cells,15519
hist_tile,timed_endpoints,10328
hist_tile,wire_length_um,970145
moorhen_hist,bench_cycles,106104
moorhen_hist,bench_frames_measured,3
moorhen_hist,bench_idle_from_ns,85556.1
moorhen_hist,bench_idle_to_ns,260084
moorhen_hist,bench_load_from_ns,3593.4
moorhen_hist,bench_load_to_ns,467831
moorhen_hist,bench_mpixel_per_s,275.028
moorhen_hist,cell_area_um2,218352
moorhen_hist,core_area_um2,4.49655e+06
moorhen_hist,die_area_um2,4.69558e+06
moorhen_hist,excepted_endpoints,842
moorhen_hist,exceptions,44
moorhen_hist,hold_slack_ns,0.050091
moorhen_hist,max_delays_ns,47.272
moorhen_hist,period_ns,7.272
moorhen_hist,power_mw,81.3283
moorhen_hist,setup_slack_ns,0.573659
moorhen_hist,synth_cells,4144
moorhen_hist,timed_endpoints,9452
moorhen_hist,wire_length_um,788036
