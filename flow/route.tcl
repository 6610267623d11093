# chebec_cbf routing

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wires

# Route globally and repair on the routes
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Pick the mean clock arrival again on routed estimates
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# Fill the rows ahead of detailed routing
# Each flavour has fillers of its own implant. Fillers placed before the
# router are routed around, where cells added later could break spacing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 0

# Repair on extracted wires
# Routed clock wires differ from the estimate, so hold is mended again on
# the extraction, and the router patches what it changed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

save_stage 5_route
