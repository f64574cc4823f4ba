name,figure,value
sumbawa_rect,bench_ekf_update_cycles,22
sumbawa_rect,bench_power_from_ns,1.34714e+06
sumbawa_rect,bench_power_to_ns,1.49296e+06
sumbawa_rect,bench_rect_mpixel_s,57.6
sumbawa_rect,cell_area_um2,1.72175e+06
sumbawa_rect,core_area_um2,5.65636e+06
sumbawa_rect,die_area_um2,5.76291e+06
sumbawa_rect,excepted_endpoints,5622
sumbawa_rect,exceptions,15
sumbawa_rect,hold_slack_ns,0.036128
sumbawa_rect,max_delays_ns,8.68
sumbawa_rect,period_ns,8.68
sumbawa_rect,power_mw,83.7332
sumbawa_rect,setup_slack_ns,0.533509
sumbawa_rect,synth_cells,93638
sumbawa_rect,timed_endpoints,74053
sumbawa_rect,wire_length_um,6.40784e+06
