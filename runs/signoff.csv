name,figure,value
chebec_cbf,bench_cycles_per_tone,112.5
chebec_cbf,bench_lanes,2
chebec_cbf,cell_area_um2,17103.7
chebec_cbf,core_area_um2,66347.5
chebec_cbf,die_area_um2,68720.8
chebec_cbf,excepted_endpoints,32
chebec_cbf,exceptions,3
chebec_cbf,hold_slack_ns,0.002527
chebec_cbf,lane_cycles_per_tone,225
chebec_cbf,period_ns,0.9009
chebec_cbf,power_mw,124.484
chebec_cbf,setup_slack_ns,0.018402
chebec_cbf,synth_cells,87677
chebec_cbf,timed_endpoints,126213
chebec_cbf,wire_length_um,1.16186e+06
