# chebec_cbf netlist, timing model and parasitics check

source [file dirname [info script]]/libraries.tcl
set views $::env(VIEWS_DIR)
set design chebec_cbf
set failures 0

proc fail {view message} {
  puts "FAIL $view: $message"
  incr ::failures
}

# Link the netlist with the kit's and the SRAMs' Liberty
read_views_liberty SS
read_verilog $views/$design.v
if {[catch {link_design $design} message]} {
  puts "FAIL netlist: $message"
  exit 1
}
set instances [get_cells *]
set unlinked 0
set macros 0
foreach instance $instances {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    incr unlinked
  } elseif {[string match fakeram* [get_name $cell]]} {
    incr macros
  }
}
if {$unlinked} { fail netlist "$unlinked instances without a Liberty cell" }
if {$macros != 18} { fail netlist "$macros SRAM macros, not 18" }
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "netlist: [llength $instances] instances, $macros macros, [llength $ports] ports"

# Collect the worst and best clock-to-output of every output
# Liberty groups are read line by line, as the model writes one statement a line.
proc clock_to_output {file} {
  set result {}
  set pin ""
  set edge 0
  set table ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
      set table ""
      continue
    }
    if {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      set edge 1
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      set table ""
      continue
    }
    if {![string match *values(* $line] && [regexp {^\s*([a-z_]+)\(} $line -> table]} continue
    if {$edge && $table in {cell_rise cell_fall}} {
      foreach value [regexp -all -inline {[-+0-9.eE]+} [string map {values ""} $line]] {
        if {![dict exists $result $pin]} {
          dict set result $pin [list $value $value]
        } else {
          lassign [dict get $result $pin] low high
          dict set result $pin [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
        }
      }
    }
  }
  close $channel
  return $result
}

# Read each timing model and compare its ports with the netlist
foreach corner {ss ff} {
  set file $views/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    fail $corner.lib $message
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail $corner.lib "no cell $design in library ${design}_$corner"
    continue
  }
  set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_full_name $pin}]
  set buses [lsort -unique [lmap name $names {regsub {\[[0-9]+\]$} $name ""}]]
  set bits [lsort [lmap name $names { if {$name in $buses && "$name\[0\]" in $names} continue; set name }]]
  if {$bits ne $ports} {
    fail $corner.lib "ports differ from the netlist ([llength $bits] against [llength $ports])"
  }
  set arcs($corner) [clock_to_output $file]
  if {![dict size $arcs($corner)]} {
    fail $corner.lib "no clock-to-output arc"
    continue
  }
  set worst 0
  set best 1e30
  dict for {pin range} $arcs($corner) {
    set best [expr {min($best, [lindex $range 0])}]
    set worst [expr {max($worst, [lindex $range 1])}]
  }
  set spread($corner) [list $best $worst]
  puts [format "%s.lib: %d ports, %d outputs timed from core_clk, clock-to-output %.1f to %.1f ps" \
    $corner [llength $bits] [dict size $arcs($corner)] $best $worst]
}

# Compare the corners output by output
# A fast model written with the slow corner loaded shows the slow
# clock-to-output, so every fast arc must come out faster.
if {[info exists arcs(ss)] && [info exists arcs(ff)]} {
  if {[lsort [dict keys $arcs(ss)]] ne [lsort [dict keys $arcs(ff)]]} {
    fail ff.lib "outputs with a clock arc differ from the SS model"
  }
  set slower {}
  dict for {pin range} $arcs(ff) {
    if {![dict exists $arcs(ss) $pin]} continue
    lassign $range ff_low ff_high
    lassign [dict get $arcs(ss) $pin] ss_low ss_high
    if {$ff_low >= $ss_low || $ff_high >= $ss_high} { lappend slower $pin }
  }
  if {[llength $slower]} {
    fail ff.lib "[llength $slower] outputs not faster than at SS, first [lindex $slower 0]"
  } else {
    puts [format "clock-to-output: FF below SS at every output, worst %.1f against %.1f ps" \
      [lindex $spread(ff) 1] [lindex $spread(ss) 1]]
  }
}

# Read back each corner's parasitics
# Outputs that drive no load (the unused carry of some adders) have no wire,
# so only loaded drivers without parasitics count.
proc loaded {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] > 0}
}

foreach corner {ss ff} {
  set file $views/${design}_$corner.spef
  if {[catch {read_spef -name $corner $file} message]} {
    fail $corner.spef $message
    continue
  }
  sta::with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail $corner.spef "no annotation count in the report"
    continue
  }
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name] && [loaded $pin_name]} { lappend missing $pin_name }
  }
  puts "$corner.spef: [expr {$unannotated - [llength $missing]}] unloaded drivers without wire, [llength $missing] loaded drivers without parasitics"
  if {[llength $missing]} {
    fail $corner.spef "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  }
}

if {$failures} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS netlist, lib and spef"
