name,figure,value
sumbawa_rect,bench_ekf_update_cycles,22
sumbawa_rect,bench_power_from_ns,1.34714e+06
sumbawa_rect,bench_power_to_ns,1.49296e+06
sumbawa_rect,bench_rect_mpixel_s,57.6
sumbawa_rect,cell_area_um2,1.71422e+06
sumbawa_rect,core_area_um2,5.65636e+06
sumbawa_rect,die_area_um2,5.76291e+06
sumbawa_rect,excepted_endpoints,5622
sumbawa_rect,exceptions,15
sumbawa_rect,hold_slack_ns,0.015756
sumbawa_rect,max_delays_ns,8.68
sumbawa_rect,period_ns,8.68
sumbawa_rect,power_mw,82.168
sumbawa_rect,setup_slack_ns,0.891323
sumbawa_rect,synth_cells,93509
sumbawa_rect,timed_endpoints,74146
sumbawa_rect,wire_length_um,6.4577e+06
sumbawa_rect_eco,bench_ekf_update_cycles,22
sumbawa_rect_eco,bench_power_from_ns,1.34714e+06
sumbawa_rect_eco,bench_power_to_ns,1.49296e+06
sumbawa_rect_eco,bench_rect_mpixel_s,57.6
sumbawa_rect_eco,cell_area_um2,1.71452e+06
sumbawa_rect_eco,core_area_um2,5.65636e+06
sumbawa_rect_eco,die_area_um2,5.76291e+06
sumbawa_rect_eco,excepted_endpoints,5622
sumbawa_rect_eco,exceptions,15
sumbawa_rect_eco,hold_slack_ns,0.053545
sumbawa_rect_eco,max_delays_ns,8.68
sumbawa_rect_eco,period_ns,8.68
sumbawa_rect_eco,power_mw,82.1684
sumbawa_rect_eco,setup_slack_ns,0.891327
sumbawa_rect_eco,synth_cells,93509
sumbawa_rect_eco,timed_endpoints,74146
sumbawa_rect_eco,wire_length_um,6.45803e+06
sumbawa_rect_lp,bench_ekf_update_cycles,22
sumbawa_rect_lp,bench_power_from_ns,1.34714e+06
sumbawa_rect_lp,bench_power_to_ns,1.49296e+06
sumbawa_rect_lp,bench_rect_mpixel_s,57.6
sumbawa_rect_lp,cell_area_um2,1.65048e+06
sumbawa_rect_lp,core_area_um2,5.65636e+06
sumbawa_rect_lp,die_area_um2,5.76291e+06
sumbawa_rect_lp,excepted_endpoints,5620
sumbawa_rect_lp,exceptions,15
sumbawa_rect_lp,hold_slack_ns,0.021985
sumbawa_rect_lp,max_delays_ns,8.68
sumbawa_rect_lp,period_ns,8.68
sumbawa_rect_lp,power_mw,53.167
sumbawa_rect_lp,setup_slack_ns,0.915317
sumbawa_rect_lp,synth_cells,87320
sumbawa_rect_lp,timed_endpoints,74178
sumbawa_rect_lp,wire_length_um,6.34461e+06
sumbawa_rect_lp_eco,bench_ekf_update_cycles,22
sumbawa_rect_lp_eco,bench_power_from_ns,1.34714e+06
sumbawa_rect_lp_eco,bench_power_to_ns,1.49296e+06
sumbawa_rect_lp_eco,bench_rect_mpixel_s,57.6
sumbawa_rect_lp_eco,cell_area_um2,1.65091e+06
sumbawa_rect_lp_eco,core_area_um2,5.65636e+06
sumbawa_rect_lp_eco,die_area_um2,5.76291e+06
sumbawa_rect_lp_eco,excepted_endpoints,5620
sumbawa_rect_lp_eco,exceptions,15
sumbawa_rect_lp_eco,hold_slack_ns,0.029912
sumbawa_rect_lp_eco,max_delays_ns,8.68
sumbawa_rect_lp_eco,period_ns,8.68
sumbawa_rect_lp_eco,power_mw,53.1692
sumbawa_rect_lp_eco,setup_slack_ns,0.915317
sumbawa_rect_lp_eco,synth_cells,87320
sumbawa_rect_lp_eco,timed_endpoints,74178
sumbawa_rect_lp_eco,wire_length_um,6.34318e+06
