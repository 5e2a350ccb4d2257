name,figure,value
sheema_rst,bench_cycles,30428
sheema_rst,bench_lookup_latency,13
sheema_rst,bench_lookups_per_kcycle,1000
sheema_rst,bench_mixed_end_ns,25825
sheema_rst,bench_mixed_start_ns,22189
sheema_rst,cell_area_um2,5888.91
sheema_rst,core_area_um2,61199.6
sheema_rst,die_area_um2,64094.1
sheema_rst,excepted_endpoints,172
sheema_rst,exceptions,16
sheema_rst,hold_slack_ns,0.00732
sheema_rst,lookup_rate_glps,1.10011
sheema_rst,max_delays_ns,17.727
sheema_rst,period_ns,0.909
sheema_rst,power_mw,85.4808
sheema_rst,setup_slack_ns,0.010652
sheema_rst,synth_cells,33023
sheema_rst,timed_endpoints,30999
sheema_rst,wire_length_um,624783
sheema_rst_guard,bench_cycles,30400
sheema_rst_guard,bench_lookup_latency,13
sheema_rst_guard,bench_lookups_per_kcycle,1000
sheema_rst_guard,bench_mixed_end_ns,25825
sheema_rst_guard,bench_mixed_start_ns,22189
sheema_rst_guard,cell_area_um2,5889.2
sheema_rst_guard,core_area_um2,61199.6
sheema_rst_guard,die_area_um2,64094.1
sheema_rst_guard,excepted_endpoints,172
sheema_rst_guard,exceptions,16
sheema_rst_guard,hold_slack_ns,0.007319
sheema_rst_guard,lookup_rate_glps,1.10011
sheema_rst_guard,max_delays_ns,17.727
sheema_rst_guard,period_ns,0.909
sheema_rst_guard,power_mw,85.4242
sheema_rst_guard,setup_slack_ns,0.010652
sheema_rst_guard,synth_cells,33314
sheema_rst_guard,timed_endpoints,30999
sheema_rst_guard,wire_length_um,624792
