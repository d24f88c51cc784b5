name,figure,value
gallery_hdp,cell_area_um2,22011.5
gallery_hdp,core_area_um2,57106.9
gallery_hdp,die_area_um2,59234.5
gallery_hdp,hold_slack_ns,0.006164
gallery_hdp,period_ns,0.909
gallery_hdp,setup_slack_ns,-0.011768
gallery_hdp,synth_cells,100525
