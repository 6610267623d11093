# chebec_cbf timing and design reports of one stage

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage

# Propagate clocks once the tree stands
if {[string index $stage 0] >= 4} { set ::clock_tree_built 1 }
set_wires
set report_dir $build_dir/reports
file mkdir $report_dir

# Extract routed wires, estimate the others
# Parasitics come after each mode's constraints, because loads that the
# constraints set after them are timed wrongly.
proc parasitics {stage} {
  if {[string index $stage 0] >= 5} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

# Count cells and flavours
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 flops 0 buffers 0 area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  dict incr counts cells
  if {[string match *_SL [$master getName]]} { dict incr counts slvt }
  if {[string match SDFH* [$master getName]]} { dict incr counts flops }
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "cells %d" [dict get $counts cells]]
puts $summary [format "flops %d" [dict get $counts flops]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell_area_um2 %.1f" [dict get $counts area]]

# Time each mode at each corner
# Read each mode's constraints again once the parasitics are in
# The port budgets count from the register picked as the mean clock arrival
# when the constraints are read, so reading them on bare wires picked one
# 34 ps early and made the port paths look that much better than at sign-off.
# A constraint read stays until another replaces it, so the functional
# mode's case analysis on scan_en is taken off before the shift mode.
foreach mode {func shift} {
  if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
  read_sdc $::env(FLOW_CONSTRAINTS)/chebec_cbf_$mode.sdc
  parasitics $stage
  read_sdc $::env(FLOW_CONSTRAINTS)/chebec_cbf_$mode.sdc
  parasitics $stage
  foreach corner {slow fast} {
    set file $report_dir/${stage}_${mode}_${corner}.txt
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} > $file
    report_checks -corner $corner -path_delay min -group_path_count 5 >> $file
    report_tns >> $file
    report_wns >> $file

    # List the worst paths by start and end point
    set list [open $report_dir/${stage}_${mode}_${corner}_paths.txt w]
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 200 -endpoint_path_count 1] {
      puts $list [format "%9.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $list
    puts $summary [format "%s_%s setup_wns %.1f setup_tns %.1f hold_wns %.1f" $mode $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]

    # Paths from scan_en, which only the shift mode times
    if {$mode eq "shift"} {
      set from_enable [get_ports scan_en]
      set setup_path [find_timing_paths -from $from_enable -path_delay max -corner $corner]
      set hold_path [find_timing_paths -from $from_enable -path_delay min -corner $corner]
      if {[llength $setup_path] != 1 || [llength $hold_path] != 1} {
        error "report: no timed path from scan_en in mode $mode at corner $corner"
      }
      report_checks -from $from_enable -corner $corner -path_delay min_max -format full_clock_expanded >> $file
      puts $summary [format "%s_%s scan_en setup_slack %.1f hold_slack %.1f to %s and %s" $mode $corner \
        [get_property $setup_path slack] [get_property $hold_path slack] \
        [get_full_name [get_property $setup_path endpoint]] [get_full_name [get_property $hold_path endpoint]]]
    }
  }
}
close $summary
puts [read [open $report_dir/${stage}_summary.txt]]
