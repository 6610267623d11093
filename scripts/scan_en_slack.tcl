# Setup and hold slack of the paths from scan_en in scan shift

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
proc fail {message} {
  puts "SCAN_EN SLACK FAIL: $message"
  exit 1
}
foreach input [list $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_SPEF_SS) $::env(CHECK_SPEF_FF)] {
  if {![file exists $input]} { fail "no file $input" }
}

# Read both corners, each with its own parasitics
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(CHECK_DB)
puts "database: $::env(CHECK_DB)"

# Read the parasitics before the constraints, as sign-off does
read_spef -corner slow $::env(CHECK_SPEF_SS)
read_spef -corner fast $::env(CHECK_SPEF_FF)
puts "parasitics: $::env(CHECK_SPEF_SS), $::env(CHECK_SPEF_FF)"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "constraints: $::env(CHECK_SDC)"

# Report the worst path from scan_en at each corner
set missed 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner]
    if {[llength $paths] != 1} { fail "no timed $check path from scan_en at the $corner corner" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack < 0} { incr missed }
    puts [format "scan_en %s %s slack %.1f ps to %s" $corner $check $slack [get_full_name [get_property $path endpoint]]]
  }
}
if {$missed} { fail "$missed negative slacks" }
puts "SCAN_EN SLACK PASS"
