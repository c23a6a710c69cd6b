name,figure,value
tga_port,bench_rate_update_cycles,9
tga_port,bench_throughput_pct,100
tga_port,cell_area_um2,380755
tga_port,core_area_um2,1.06874e+06
tga_port,die_area_um2,1.11534e+06
tga_port,excepted_endpoints,0
tga_port,exceptions,4
tga_port,hold_slack_ns,0.099055
tga_port,period_ns,7.5
tga_port,power_mw,15.1563
tga_port,setup_slack_ns,0.806946
tga_port,synth_cells,12604
tga_port,timed_endpoints,17096
tga_port,wire_length_um,995275
tga_port-grade150,bench_rate_update_cycles,9
tga_port-grade150,bench_throughput_pct,100
tga_port-grade150,cell_area_um2,378273
tga_port-grade150,core_area_um2,1.06874e+06
tga_port-grade150,die_area_um2,1.11534e+06
tga_port-grade150,excepted_endpoints,0
tga_port-grade150,exceptions,4
tga_port-grade150,hold_slack_ns,0.123134
tga_port-grade150,period_ns,6.666
tga_port-grade150,power_mw,16.5282
tga_port-grade150,setup_slack_ns,1.00629
tga_port-grade150,synth_cells,12625
tga_port-grade150,timed_endpoints,17096
tga_port-grade150,wire_length_um,1.01748e+06
tga_port-lowpower,bench_rate_update_cycles,9
tga_port-lowpower,bench_throughput_pct,100
tga_port-lowpower,cell_area_um2,387737
tga_port-lowpower,core_area_um2,1.06874e+06
tga_port-lowpower,die_area_um2,1.11534e+06
tga_port-lowpower,excepted_endpoints,0
tga_port-lowpower,exceptions,4
tga_port-lowpower,hold_slack_ns,0.130496
tga_port-lowpower,period_ns,7.5
tga_port-lowpower,power_mw,3.67319
tga_port-lowpower,setup_slack_ns,0.950619
tga_port-lowpower,synth_cells,11921
tga_port-lowpower,timed_endpoints,17238
tga_port-lowpower,wire_length_um,1.04618e+06
tga_port-spares,bench_rate_update_cycles,9
tga_port-spares,bench_throughput_pct,100
tga_port-spares,cell_area_um2,388169
tga_port-spares,core_area_um2,1.06874e+06
tga_port-spares,die_area_um2,1.11534e+06
tga_port-spares,excepted_endpoints,0
tga_port-spares,exceptions,4
tga_port-spares,hold_slack_ns,0.115757
tga_port-spares,period_ns,7.5
tga_port-spares,power_mw,15.231
tga_port-spares,setup_slack_ns,0.835202
tga_port-spares,synth_cells,12604
tga_port-spares,timed_endpoints,17096
tga_port-spares,wire_length_um,989046
tga_top,bench_rate_update_cycles,9
tga_top,bench_throughput_pct,100
tga_top,cell_area_um2,405317
tga_top,core_area_um2,6.55542e+06
tga_top,die_area_um2,6.70348e+06
tga_top,excepted_endpoints,188
tga_top,exceptions,10
tga_top,hold_slack_ns,0.069848
tga_top,max_delays_ns,7.5
tga_top,period_ns,7.5
tga_top,power_mw,70.7656
tga_top,setup_slack_ns,0.675221
tga_top,synth_cells,14751
tga_top,timed_endpoints,22122
tga_top,wire_length_um,2.09175e+06
tga_top-eco1,bench_rate_update_cycles,9
tga_top-eco1,bench_throughput_pct,100
tga_top-eco1,cell_area_um2,411005
tga_top-eco1,core_area_um2,6.55542e+06
tga_top-eco1,die_area_um2,6.70348e+06
tga_top-eco1,excepted_endpoints,189
tga_top-eco1,exceptions,11
tga_top-eco1,hold_slack_ns,0.055296
tga_top-eco1,max_delays_ns,7.5
tga_top-eco1,period_ns,7.5
tga_top-eco1,power_mw,70.8964
tga_top-eco1,setup_slack_ns,0.426403
tga_top-eco1,synth_cells,14834
tga_top-eco1,timed_endpoints,22218
tga_top-eco1,wire_length_um,2.16895e+06
tga_top-eco2,bench_rate_update_cycles,9
tga_top-eco2,bench_throughput_pct,100
tga_top-eco2,cell_area_um2,418185
tga_top-eco2,core_area_um2,6.55542e+06
tga_top-eco2,die_area_um2,6.70348e+06
tga_top-eco2,excepted_endpoints,185
tga_top-eco2,exceptions,11
tga_top-eco2,hold_slack_ns,0.110368
tga_top-eco2,max_delays_ns,7.5
tga_top-eco2,period_ns,7.5
tga_top-eco2,power_mw,71.5851
tga_top-eco2,setup_slack_ns,0.177387
tga_top-eco2,synth_cells,14848
tga_top-eco2,timed_endpoints,22216
tga_top-eco2,wire_length_um,2.18671e+06
tga_top-grade150,bench_rate_update_cycles,9
tga_top-grade150,bench_throughput_pct,100
tga_top-grade150,cell_area_um2,410463
tga_top-grade150,core_area_um2,6.55542e+06
tga_top-grade150,die_area_um2,6.70348e+06
tga_top-grade150,excepted_endpoints,189
tga_top-grade150,exceptions,11
tga_top-grade150,hold_slack_ns,0.124044
tga_top-grade150,max_delays_ns,6.666
tga_top-grade150,period_ns,6.666
tga_top-grade150,power_mw,77.5606
tga_top-grade150,setup_slack_ns,0.354358
tga_top-grade150,synth_cells,14926
tga_top-grade150,timed_endpoints,22218
tga_top-grade150,wire_length_um,2.23335e+06
tga_top-lowpower,bench_rate_update_cycles,9
tga_top-lowpower,bench_throughput_pct,100
tga_top-lowpower,cell_area_um2,438528
tga_top-lowpower,core_area_um2,6.55542e+06
tga_top-lowpower,die_area_um2,6.70348e+06
tga_top-lowpower,excepted_endpoints,189
tga_top-lowpower,exceptions,11
tga_top-lowpower,hold_slack_ns,0.124994
tga_top-lowpower,max_delays_ns,7.5
tga_top-lowpower,period_ns,7.5
tga_top-lowpower,power_mw,21.8245
tga_top-lowpower,setup_slack_ns,0.273098
tga_top-lowpower,synth_cells,15300
tga_top-lowpower,timed_endpoints,22250
tga_top-lowpower,wire_length_um,2.51746e+06
tga_top-spares,bench_rate_update_cycles,9
tga_top-spares,bench_throughput_pct,100
tga_top-spares,cell_area_um2,418185
tga_top-spares,core_area_um2,6.55542e+06
tga_top-spares,die_area_um2,6.70348e+06
tga_top-spares,excepted_endpoints,185
tga_top-spares,exceptions,11
tga_top-spares,hold_slack_ns,0.110344
tga_top-spares,max_delays_ns,7.5
tga_top-spares,period_ns,7.5
tga_top-spares,power_mw,71.57
tga_top-spares,setup_slack_ns,0.589188
tga_top-spares,synth_cells,14834
tga_top-spares,timed_endpoints,22216
tga_top-spares,wire_length_um,2.15589e+06
