name,figure,value
gallery_hdp,bench_cycles,15219
gallery_hdp,bench_interleave_gbps,140.81
gallery_hdp,bench_stream_gbps,140.81
gallery_hdp,cell_area_um2,18386.2
gallery_hdp,core_area_um2,50761.7
gallery_hdp,die_area_um2,52767.9
gallery_hdp,excepted_endpoints,1660
gallery_hdp,exceptions,12
gallery_hdp,hold_slack_ns,0.009293
gallery_hdp,max_delays_ns,15.909
gallery_hdp,period_ns,0.909
gallery_hdp,power_mw,82.2735
gallery_hdp,setup_slack_ns,0.010891
gallery_hdp,synth_cells,84822
gallery_hdp,timed_endpoints,108152
gallery_hdp,wire_length_um,909285
gallery_hdp_b0,b0_touched_pct,0.62622
gallery_hdp_b0,bench_cycles,15219
gallery_hdp_b0,bench_interleave_gbps,140.81
gallery_hdp_b0,bench_stream_gbps,140.81
gallery_hdp_b0,cell_area_um2,18409.7
gallery_hdp_b0,core_area_um2,50761.7
gallery_hdp_b0,die_area_um2,52767.9
gallery_hdp_b0,excepted_endpoints,1660
gallery_hdp_b0,exceptions,12
gallery_hdp_b0,hold_slack_ns,0.002718
gallery_hdp_b0,max_delays_ns,15.909
gallery_hdp_b0,period_ns,0.909
gallery_hdp_b0,power_mw,82.2751
gallery_hdp_b0,setup_slack_ns,0.010867
gallery_hdp_b0,synth_cells,84822
gallery_hdp_b0,timed_endpoints,108152
gallery_hdp_b0,wire_length_um,909919
gallery_hdp_b1,bench_cycles,15219
gallery_hdp_b1,bench_interleave_gbps,140.81
gallery_hdp_b1,bench_stream_gbps,140.81
gallery_hdp_b1,cell_area_um2,18409.7
gallery_hdp_b1,core_area_um2,50761.7
gallery_hdp_b1,die_area_um2,52767.9
gallery_hdp_b1,excepted_endpoints,1660
gallery_hdp_b1,exceptions,12
gallery_hdp_b1,hold_slack_ns,0.002718
gallery_hdp_b1,max_delays_ns,15.909
gallery_hdp_b1,period_ns,0.909
gallery_hdp_b1,power_mw,82.2752
gallery_hdp_b1,setup_slack_ns,0.010869
gallery_hdp_b1,synth_cells,83034
gallery_hdp_b1,timed_endpoints,108152
gallery_hdp_b1,wire_length_um,910025
