# chebec_cbf parasitics and timing model of one corner

source [file dirname [info script]]/libraries.tcl
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
set tag [string toupper $corner]
set design chebec_cbf

# Load this corner alone
# Every corner gets a session of its own, because a fast model written with
# the slow corner also loaded has been seen to take the slow clock-to-output.
read_views_lefs
read_views_liberty $tag
read_db $::env(VIEWS_DB)
puts "loaded $::env(VIEWS_DB) at corner $tag"

# Read the constraints with the clock tree propagated
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl

# Extract and write the parasitics
# The platform's rules hold a single model, so both corners get the same
# wire values and differ in their cells only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${design}_${corner}.spef
puts "wrote $out_dir/${design}_${corner}.spef"

# Time on the extracted wires
read_spef $out_dir/${design}_${corner}.spef
report_checks -path_delay max -format end -group_path_count 1
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name ${design}_${corner} -cell_name $design $out_dir/${design}_${corner}.lib
puts "wrote $out_dir/${design}_${corner}.lib"
