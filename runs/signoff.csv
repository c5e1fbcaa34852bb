name,figure,value
tenerife_seg,bench_frame_cycles,18070
tenerife_seg,bench_full_frame_cycles,16432
tenerife_seg,cell_area_um2,8841.02
tenerife_seg,core_area_um2,50123.7
tenerife_seg,die_area_um2,51099.6
tenerife_seg,die_aspect,1.19963
tenerife_seg,excepted_endpoints,176
tenerife_seg,exceptions,10
tenerife_seg,hold_slack_ns,0.011998
tenerife_seg,max_delays_ns,1.25
tenerife_seg,period_ns,1.25
tenerife_seg,power_mw,50.1233
tenerife_seg,setup_slack_ns,0.053909
tenerife_seg,synth_cells,63057
tenerife_seg,timed_endpoints,36746
tenerife_seg,wire_length_um,324016
