name,figure,value
tga_port,bench_rate_update_cycles,9
tga_port,bench_throughput_pct,100
tga_port,cell_area_um2,384261
tga_port,core_area_um2,1.06874e+06
tga_port,die_area_um2,1.11534e+06
tga_port,excepted_endpoints,0
tga_port,exceptions,4
tga_port,hold_slack_ns,0.118772
tga_port,period_ns,7.5
tga_port,power_mw,15.5071
tga_port,setup_slack_ns,0.681143
tga_port,synth_cells,12689
tga_port,timed_endpoints,17082
tga_port,wire_length_um,1.09483e+06
tga_top,bench_rate_update_cycles,9
tga_top,bench_throughput_pct,100
tga_top,cell_area_um2,423715
tga_top,core_area_um2,6.55542e+06
tga_top,die_area_um2,6.70348e+06
tga_top,excepted_endpoints,188
tga_top,exceptions,10
tga_top,hold_slack_ns,0.075645
tga_top,max_delays_ns,7.5
tga_top,period_ns,7.5
tga_top,power_mw,72.5295
tga_top,setup_slack_ns,0.573728
tga_top,synth_cells,14751
tga_top,timed_endpoints,22122
tga_top,wire_length_um,2.61745e+06
