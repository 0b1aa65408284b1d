name,figure,value
stylus,bench_cycles_per_solution,32767.7
stylus,bench_report_latency_cycles,1154
stylus,cell_area_um2,1.11177e+06
stylus,core_area_um2,3.04819e+06
stylus,die_area_um2,6.0984e+06
stylus,excepted_endpoints,16845
stylus,exceptions,50
stylus,hold_slack_ns,0.045886
stylus,max_delays_ns,7.5
stylus,multicycles,13
stylus,period_ns,7.5
stylus,power_mw,80.2526
stylus,setup_slack_ns,0.376424
stylus,synth_cells,58867
stylus,timed_endpoints,116700
stylus,wire_length_um,3.53291e+06
stylus_b8,bench_cycles_per_solution,32767.7
stylus_b8,bench_report_latency_cycles,1154
stylus_b8,cell_area_um2,1.27646e+06
stylus_b8,core_area_um2,3.63334e+06
stylus_b8,die_area_um2,6.9174e+06
stylus_b8,excepted_endpoints,19059
stylus_b8,exceptions,50
stylus_b8,hold_slack_ns,0.06615
stylus_b8,max_delays_ns,7.5
stylus_b8,multicycles,13
stylus_b8,period_ns,7.5
stylus_b8,power_mw,100.074
stylus_b8,setup_slack_ns,0.455091
stylus_b8,synth_cells,68761
stylus_b8,timed_endpoints,134365
stylus_b8,wire_length_um,4.32067e+06
