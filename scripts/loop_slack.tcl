# Setup slack of the vectoring loops

# Take the lane count from the build configuration unless make gives one
set lanes ""
if {[info exists ::env(LANES)] && [string is integer -strict $::env(LANES)]} {
  set lanes $::env(LANES)
} else {
  set config [open [file join [file dirname [info script]] .. rtl cbf_config.vh]]
  regexp {`define\s+CBF_LANES\s+([0-9]+)} [read $config] - lanes
  close $config
}
if {$lanes eq ""} { puts "LOOP SLACK FAIL: no lane count"; exit 1 }
puts "lanes: $lanes"

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach input [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $input]} { puts "LOOP SLACK FAIL: no file $input"; exit 1 }
}

# Read the slow corner alone, as sign-off times it
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)

# Constrain the functional mode with the built clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
source $platform/setRC.tcl
source $::env(FLOW_DIR)/via_resistance.tcl
puts "extracting $::env(CHECK_DB)"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Time the loop registers of every lane
# The loops must close in one cycle with no exception, so any path that is
# not found counts as a failure, as does negative slack.
set failures 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach loop {phi psi} {
    set scope "g_lane\\\[$lane\\\]\\.u_lane\\.u_angle\\.u_${loop}_loop\\."
    set line "lane $lane $loop loop:"
    set missing {}
    foreach register {x_reg y_reg angle_reg} {
      if {![llength [get_cells -quiet -regexp "${scope}${register}\\\[.*"]]} { lappend missing $register }
    }
    set cells [get_cells -quiet -regexp "${scope}(x|y|angle)_reg\\\[.*"]
    if {[llength $missing]} {
      puts "$line FAIL, no registers $missing"
      incr failures
      continue
    }
    set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "$line FAIL, no timed path to its [llength $cells] registers"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      puts "$line FAIL, slack '$slack' unparsed"
      incr failures
      continue
    }
    set verdict [expr {$slack < 0 ? "FAIL" : "met"}]
    if {$slack < 0} { incr failures }
    puts [format "%s %d registers, worst slack %.1f ps %s (%s -> %s)" $line [llength $cells] $slack $verdict \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {$failures} {
  puts "LOOP SLACK FAIL: $failures loops"
  exit 1
}
puts "LOOP SLACK PASS"
