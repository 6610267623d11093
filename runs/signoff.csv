name,figure,value
chebec_cbf,bench_cycles_per_tone,112.5
chebec_cbf,bench_lanes,2
chebec_cbf,cell_area_um2,16866.6
chebec_cbf,core_area_um2,66347.5
chebec_cbf,die_area_um2,68720.8
chebec_cbf,excepted_endpoints,32
chebec_cbf,exceptions,4
chebec_cbf,hold_slack_ns,-0.002711
chebec_cbf,lane_cycles_per_tone,225
chebec_cbf,period_ns,0.9009
chebec_cbf,power_mw,125.153
chebec_cbf,setup_slack_ns,0.023509
chebec_cbf,synth_cells,85943
chebec_cbf,timed_endpoints,100950
chebec_cbf,wire_length_um,1.13266e+06
