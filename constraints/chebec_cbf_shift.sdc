# chebec_cbf scan shift mode

# Clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is a timed input
# It has the 2 ns budget of every port, so this mode times its switch between
# shift and capture into the SE pin of every flop and the test enable of every
# clock gate, besides the chains and the capture paths, all at the shift
# period. The functional mode holds it low.

# Port groups
set channel_outputs [get_ports ch_ready]
set report_outputs [get_ports {rpt_valid rpt_last rpt_data[*]}]
set west_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {ch_valid ch_type ch_data[*] rpt_ready core_rst_n scan_en scan_in[*]}]
set data_outputs [concat $channel_outputs $report_outputs $west_outputs]

# Loads and drivers
set_load 3 [concat $channel_outputs $west_outputs]
set_load 5 $report_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port at 40% of the shift period
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
