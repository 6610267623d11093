# chebec_cbf port slack of one view, mode and corner

source [file dirname [info script]]/libraries.tcl
set view $::env(VIEWS_VIEW)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
set views $::env(VIEWS_DIR)
set design chebec_cbf
set failures 0

proc fail {message} {
  puts "FAIL $::view $::mode $::corner: $message"
  incr ::failures
}

# Load the netlist with its parasitics, or the model in a wrapper
read_views_liberty $tag
if {$view eq "netlist"} {
  read_verilog $views/$design.v
  set top $design
} else {
  read_liberty $views/${design}_$corner.lib
  read_verilog $::env(VIEWS_WRAPPER)
  set top ${design}_model
}
if {[catch {link_design $top} message]} {
  puts "FAIL $view $mode $corner: $message"
  exit 1
}

# Count what the view links to
set instances [get_cells *]
set unlinked [llength [lsearch -all [lmap instance $instances {$instance liberty_cell}] NULL]]
if {$unlinked} { fail "$unlinked instances without a Liberty cell" }
if {$view eq "netlist"} {
  set macros [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
  if {$macros != 18} { fail "$macros SRAM macros, not 18" }
  puts "netlist: [llength $instances] instances, $macros macros, [llength [get_ports *]] ports"
} else {
  set model_pins [llength [get_pins u_block/*]]
  if {$model_pins != [llength [get_ports *]]} { fail "model has $model_pins pins for [llength [get_ports *]] ports" }
  puts "model $corner: $model_pins pins"
}

# Read back the parasitics
# Outputs that drive no load (the unused carry of some adders) have no wire,
# so only loaded drivers without parasitics count.
proc loaded {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] > 0}
}

if {$view eq "netlist"} {
  set spef $views/${design}_$corner.spef
  if {[catch {read_spef $spef} message]} {
    puts "FAIL $view $mode $corner: $message"
    exit 1
  }
  sta::with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation count in the report"
  } else {
    set missing {}
    foreach line [split $text \n] {
      if {[regexp {^\s+(\S+)$} $line -> pin_name] && [loaded $pin_name]} { lappend missing $pin_name }
    }
    puts "$corner.spef: [expr {$unannotated - [llength $missing]}] unloaded drivers without wire, [llength $missing] loaded drivers without parasitics"
    if {[llength $missing]} { fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]" }
  }
}

# Read the view's constraints
# They must stand alone, so a sourced file or a reference pin fails them.
set sdc $views/${design}_${mode}_$corner.sdc
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
foreach {pattern reason} {{(^|\n)\s*source\s} "sources another file" {-reference_pin} "keeps a reference pin"} {
  if {[regexp -- $pattern $sdc_text]} {
    puts "FAIL $view $mode $corner: $sdc $reason"
    exit 1
  }
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $view $mode $corner: $sdc: $message"
  exit 1
}
puts "read $sdc"

# Report the worst slack of each port group
# Groups follow the floorplan's edges: ch_* north, rpt_* south, and the
# reset and scan ports west. The clock port starts no data path.
proc group_of {name} {
  if {[string match ch_* $name]} { return ch }
  if {[string match rpt_* $name]} { return rpt }
  return west
}

set groups {}
foreach port [all_inputs -no_clocks] {
  dict lappend groups "[group_of [get_full_name $port]]_in" $port
}
foreach port [all_outputs] {
  dict lappend groups "[group_of [get_full_name $port]]_out" $port
}
dict for {group ports} $groups {
  foreach {check delay} {setup max hold min} {
    if {[string match *_in $group]} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set slack none
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    if {$slack ne "none"} { set slack [format %.2f $slack] }
    puts "slack $view $mode $corner $group $check $slack"
  }
}

# Report the worst slack of the endpoints whose worst path is a port's
# Sign-off lists one path for each endpoint, so this is the figure to hold
# against its own.
if {$view eq "netlist"} {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set port ""
      if {[get_ports -quiet [get_full_name $start]] ne ""} { set port [get_full_name $start] }
      if {[get_ports -quiet [get_full_name $end]] ne ""} { set port [get_full_name $end] }
      if {$port eq ""} continue
      set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
      set group "[group_of $port]_$direction"
      set value [get_property $path slack]
      if {![dict exists $worst $group] || $value < [dict get $worst $group]} { dict set worst $group $value }
    }
    dict for {group value} $worst {
      puts [format "endpoint_slack %s %s %s %s %s %.2f" $view $mode $corner $group $check $value]
    }
  }
}

if {$failures} {
  puts "FAIL $view $mode $corner: $failures checks"
  exit 1
}
puts "PASS $view $mode $corner"
