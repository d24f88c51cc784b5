name,figure,value
gallery_hdp,bench_cycles,15219
gallery_hdp,bench_interleave_gbps,140.81
gallery_hdp,bench_stream_gbps,140.81
gallery_hdp,cell_area_um2,17711.4
gallery_hdp,core_area_um2,50761.7
gallery_hdp,die_area_um2,52767.9
gallery_hdp,excepted_endpoints,1664
gallery_hdp,exceptions,12
gallery_hdp,hold_slack_ns,0.010349
gallery_hdp,max_delays_ns,15.909
gallery_hdp,period_ns,0.909
gallery_hdp,power_mw,81.9557
gallery_hdp,setup_slack_ns,0.007316
gallery_hdp,synth_cells,82456
gallery_hdp,timed_endpoints,106890
gallery_hdp,wire_length_um,885992
gallery_hdp_b0,b0_touched_pct,0.511581
gallery_hdp_b0,bench_cycles,15219
gallery_hdp_b0,bench_interleave_gbps,140.81
gallery_hdp_b0,bench_stream_gbps,140.81
gallery_hdp_b0,cell_area_um2,17731.1
gallery_hdp_b0,core_area_um2,50761.7
gallery_hdp_b0,die_area_um2,52767.9
gallery_hdp_b0,excepted_endpoints,1664
gallery_hdp_b0,exceptions,12
gallery_hdp_b0,hold_slack_ns,0.005349
gallery_hdp_b0,max_delays_ns,15.909
gallery_hdp_b0,period_ns,0.909
gallery_hdp_b0,power_mw,81.9575
gallery_hdp_b0,setup_slack_ns,0.007326
gallery_hdp_b0,synth_cells,82456
gallery_hdp_b0,timed_endpoints,106890
gallery_hdp_b0,wire_length_um,886538
