name,figure,value
tenerife_seg,bench_frame_cycles,18070
tenerife_seg,bench_full_frame_cycles,16432
tenerife_seg,cell_area_um2,8865.97
tenerife_seg,core_area_um2,50097.2
tenerife_seg,die_area_um2,51072.9
tenerife_seg,die_aspect,1.20026
tenerife_seg,excepted_endpoints,176
tenerife_seg,exceptions,10
tenerife_seg,hold_slack_ns,0.012102
tenerife_seg,max_delays_ns,1.25
tenerife_seg,period_ns,1.25
tenerife_seg,power_mw,49.9625
tenerife_seg,setup_slack_ns,0.04632
tenerife_seg,synth_cells,62901
tenerife_seg,timed_endpoints,36756
tenerife_seg,wire_length_um,323091
