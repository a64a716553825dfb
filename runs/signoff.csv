name,figure,value
enc_port,bench_delay_depth,11
enc_port,bench_latency_cycles,14
enc_port,bench_line_rate_gbps,270.51
enc_port,cell_area_um2,5181.99
enc_port,core_area_um2,26959.2
enc_port,die_area_um2,27688.5
enc_port,excepted_endpoints,2928
enc_port,exceptions,6
enc_port,hold_slack_ns,0.005131
enc_port,multicycles,5
enc_port,period_ns,0.941
enc_port,power_mw,44.7551
enc_port,setup_slack_ns,0.014953
enc_port,synth_cells,24323
enc_port,timed_endpoints,31912
enc_port,wire_length_um,366433
enc_port.eco,bench_delay_depth,11
enc_port.eco,bench_latency_cycles,14
enc_port.eco,bench_line_rate_gbps,270.51
enc_port.eco,cell_area_um2,5188.25
enc_port.eco,core_area_um2,26959.2
enc_port.eco,die_area_um2,27688.5
enc_port.eco,excepted_endpoints,2928
enc_port.eco,exceptions,6
enc_port.eco,hold_slack_ns,-0.01435
enc_port.eco,multicycles,5
enc_port.eco,period_ns,0.941
enc_port.eco,power_mw,45.0254
enc_port.eco,setup_slack_ns,0.006702
enc_port.eco,synth_cells,24323
enc_port.eco,timed_endpoints,31912
enc_port.eco,wire_length_um,366021
