name,figure,value
tulip_fbc,bench_dec_latency_cycles,10
tulip_fbc,bench_dec_line_cycles,256
tulip_fbc,bench_dec_starved_latency_cycles,10
tulip_fbc,bench_enc_line_cycles,256
tulip_fbc,cell_area_um2,13878.4
tulip_fbc,core_area_um2,53742.1
tulip_fbc,die_area_um2,57911.3
tulip_fbc,excepted_endpoints,330
tulip_fbc,exceptions,18
tulip_fbc,hold_slack_ns,0.00838
tulip_fbc,max_delays_ns,11.0667
tulip_fbc,period_ns,1.0667
tulip_fbc,power_mw,101.69
tulip_fbc,setup_slack_ns,0.025686
tulip_fbc,synth_cells,85081
tulip_fbc,timed_endpoints,67949
tulip_fbc,wire_length_um,687617
tulip_fbc_8533,bench_dec_latency_cycles,10
tulip_fbc_8533,bench_dec_line_cycles,256
tulip_fbc_8533,bench_dec_starved_latency_cycles,10
tulip_fbc_8533,bench_enc_line_cycles,256
tulip_fbc_8533,cell_area_um2,14106.8
tulip_fbc_8533,core_area_um2,53742.1
tulip_fbc_8533,die_area_um2,57911.3
tulip_fbc_8533,excepted_endpoints,398
tulip_fbc_8533,exceptions,18
tulip_fbc_8533,hold_slack_ns,0.006234
tulip_fbc_8533,max_delays_ns,10.9375
tulip_fbc_8533,period_ns,0.9375
tulip_fbc_8533,power_mw,115.261
tulip_fbc_8533,setup_slack_ns,0.006975
tulip_fbc_8533,synth_cells,84725
tulip_fbc_8533,timed_endpoints,68249
tulip_fbc_8533,wire_length_um,694557
tulip_fbc_compact,bench_dec_latency_cycles,10
tulip_fbc_compact,bench_dec_line_cycles,256
tulip_fbc_compact,bench_dec_starved_latency_cycles,10
tulip_fbc_compact,bench_enc_line_cycles,256
tulip_fbc_compact,cell_area_um2,13960
tulip_fbc_compact,core_area_um2,44377.3
tulip_fbc_compact,die_area_um2,48173.3
tulip_fbc_compact,excepted_endpoints,398
tulip_fbc_compact,exceptions,18
tulip_fbc_compact,hold_slack_ns,0.007782
tulip_fbc_compact,max_delays_ns,11.0667
tulip_fbc_compact,period_ns,1.0667
tulip_fbc_compact,power_mw,101.384
tulip_fbc_compact,setup_slack_ns,0.027451
tulip_fbc_compact,synth_cells,85297
tulip_fbc_compact,timed_endpoints,68345
tulip_fbc_compact,wire_length_um,664479
tulip_fbc_compact_metal,bench_dec_latency_cycles,10
tulip_fbc_compact_metal,bench_dec_line_cycles,256
tulip_fbc_compact_metal,bench_dec_starved_latency_cycles,10
tulip_fbc_compact_metal,bench_enc_line_cycles,256
tulip_fbc_compact_metal,cell_area_um2,13960
tulip_fbc_compact_metal,core_area_um2,44377.3
tulip_fbc_compact_metal,die_area_um2,48173.3
tulip_fbc_compact_metal,excepted_endpoints,398
tulip_fbc_compact_metal,exceptions,18
tulip_fbc_compact_metal,hold_slack_ns,0.007782
tulip_fbc_compact_metal,max_delays_ns,11.0667
tulip_fbc_compact_metal,metal_cells,0
tulip_fbc_compact_metal,period_ns,1.0667
tulip_fbc_compact_metal,power_mw,101.384
tulip_fbc_compact_metal,setup_slack_ns,0.02743
tulip_fbc_compact_metal,synth_cells,84911
tulip_fbc_compact_metal,timed_endpoints,68345
tulip_fbc_compact_metal,wire_length_um,664877
tulip_fbc_eco,bench_dec_latency_cycles,10
tulip_fbc_eco,bench_dec_line_cycles,256
tulip_fbc_eco,bench_dec_starved_latency_cycles,10
tulip_fbc_eco,bench_enc_line_cycles,256
tulip_fbc_eco,cell_area_um2,13942.8
tulip_fbc_eco,core_area_um2,53742.1
tulip_fbc_eco,die_area_um2,57911.3
tulip_fbc_eco,eco_cells,390
tulip_fbc_eco,excepted_endpoints,398
tulip_fbc_eco,exceptions,18
tulip_fbc_eco,hold_slack_ns,0.008381
tulip_fbc_eco,max_delays_ns,11.0667
tulip_fbc_eco,period_ns,1.0667
tulip_fbc_eco,power_mw,101.633
tulip_fbc_eco,setup_slack_ns,0.025686
tulip_fbc_eco,synth_cells,85297
tulip_fbc_eco,timed_endpoints,68249
tulip_fbc_eco,wire_length_um,692708
