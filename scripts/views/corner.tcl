# chebec_cbf timing model of one corner

source [file dirname [info script]]/libraries.tcl
set corner $::env(VIEWS_CORNER)
set out_file $::env(VIEWS_OUT)
set tag [string toupper $corner]
set design chebec_cbf

# Load this corner alone
# Every corner gets a session of its own, because a fast model written with
# the slow corner also loaded has been seen to take the slow clock-to-output.
read_views_lefs
read_views_liberty $tag
read_db $::env(VIEWS_DB)
puts "loaded $::env(VIEWS_DB) at corner $tag"

# Time on sign-off's parasitics with plain budgets and no driving cells
# The model counts a driving cell's delay into every arc, the clock port's
# too, so the chip's own drivers would be counted twice.
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name ${design}_${corner} -cell_name $design $out_file
puts "wrote $out_file"
