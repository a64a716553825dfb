name,figure,value
belchen_enc,bench_delay_depth,11
belchen_enc,bench_latency_cycles,14
belchen_enc,bench_line_rate_gbps,270.51
belchen_enc,cell_area_um2,10120.6
belchen_enc,core_area_um2,303187
belchen_enc,die_area_um2,306402
belchen_enc,excepted_endpoints,5206
belchen_enc,exceptions,16
belchen_enc,hold_slack_ns,-0.012475
belchen_enc,latency_over_depth,3
belchen_enc,max_delays_ns,9.352
belchen_enc,multicycles,5
belchen_enc,period_ns,0.941
belchen_enc,power_mw,398.661
belchen_enc,setup_slack_ns,-0.037991
belchen_enc,synth_cells,38820
belchen_enc,timed_endpoints,73387
belchen_enc,wire_length_um,1.16138e+06
enc_port,bench_delay_depth,11
enc_port,bench_latency_cycles,14
enc_port,bench_line_rate_gbps,270.51
enc_port,cell_area_um2,4898.6
enc_port,core_area_um2,28780.5
enc_port,die_area_um2,29529.2
enc_port,excepted_endpoints,2928
enc_port,exceptions,6
enc_port,hold_slack_ns,0.009362
enc_port,multicycles,5
enc_port,period_ns,0.941
enc_port,power_mw,44.1156
enc_port,setup_slack_ns,0.02757
enc_port,synth_cells,24323
enc_port,timed_endpoints,31912
enc_port,wire_length_um,345792
enc_port.eco,bench_delay_depth,11
enc_port.eco,bench_latency_cycles,14
enc_port.eco,bench_line_rate_gbps,270.51
enc_port.eco,cell_area_um2,4903.56
enc_port.eco,core_area_um2,28780.5
enc_port.eco,die_area_um2,29529.2
enc_port.eco,excepted_endpoints,2928
enc_port.eco,exceptions,6
enc_port.eco,hold_slack_ns,0.008025
enc_port.eco,multicycles,5
enc_port.eco,period_ns,0.941
enc_port.eco,power_mw,44.3579
enc_port.eco,setup_slack_ns,0.015177
enc_port.eco,synth_cells,24323
enc_port.eco,timed_endpoints,31912
enc_port.eco,wire_length_um,345645
