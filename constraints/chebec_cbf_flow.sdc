# chebec_cbf layout constraints

# Clock
create_clock -name core_clk -period 900.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Leave scan_en free
# The layout times functional and shift paths in one pass, so that hold
# repair also covers the chains. Sign-off holds scan_en low in the functional
# mode and times it as an input in the shift mode.

# Port groups
set channel_inputs [get_ports {ch_valid ch_type ch_data[*]}]
set channel_outputs [get_ports ch_ready]
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_last rpt_data[*]}]
set west_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]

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

# Channel port
set_input_delay {*}$outside -max 315 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 315 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Report port
set_input_delay {*}$outside -max 405 $report_inputs
set_input_delay {*}$outside -min 0 $report_inputs
set_output_delay {*}$outside -max 405 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# Reset and scan ports
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Release scan port setup in functional mode
# scan_in is sampled only while scan_en is high and scan_out is read only by
# the tester during shift, which the shift mode times at 5 ns. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Release scan_en setup in layout
# scan_en is low throughout functional operation. Its setup belongs to the
# shift period and its 2 ns budget, at which the shift mode of sign-off times
# it as an input. Here it would be timed at the functional period and draw
# repair onto its tree. Hold stays, so the layout repairs it.
set_false_path -setup -from [get_ports scan_en]
