# Clock-tree power at TT of any stage's database, on a workload's activity
#
# Estimates the power of the clock tree's cells (buffers, delay cells and
# clock gates) so that a clock stage can be judged before routing and
# sign-off. The activity is the workload's, as a sign-off run's activity
# table gives it per pin. Each clock gate takes its own row of the table,
# or its original's when it is a copy (NAME_copyN) that the table lacks;
# a buffer passes its input's activity on, so every tree cell runs at the
# rate of the nearest gate above it, or at the clock's rate.
#
# Environment: CHECK_DB (database), CHECK_SDC (functional constraints),
# CHECK_ACTIVITY (activity table), and CHECK_SPEF (parasitics at TT) or,
# without it, the placement estimate of the wires.
#
# Fails ("CLOCK POWER FAIL", exit 1) on a missing file, an activity table
# without the clock port's row or with a data line that does not parse, a
# clock gate that has no row either way, or a tree cell that is neither a
# buffer, delay cell, inverter nor clock gate.
#
# Seen to fail: the release 1.4 activity table without the rows of
# clockgate$_100 and its copies gave "CLOCK POWER FAIL no activity for
# clockgate$_100 (pin ENA)" and exit 1.

proc fail {reason} {
  puts "CLOCK POWER FAIL $reason"
  exit 1
}
foreach variable {CHECK_DB CHECK_SDC CHECK_ACTIVITY} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} { fail "no file in $variable" }
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} { fail "no file $spef" }
}

# Read the TT corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(CHECK_DB)" }
puts "database: $::env(CHECK_DB)"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# Read the activity table
# A data row holds a pin (instance.pin), the transitions per second and the
# share of time at 1. Rows of the clock gates' pins and the clock port are
# kept. The table ends in a block of commands, which is not data.
set rows [dict create]
set data 0
set file [open $::env(CHECK_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {![string match {set "::so::activity(*} $line]} {
    if {$data && [string match "foreach *" $line]} break
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line - pin density duty] ||
      ![string is double -strict $density] || ![string is double -strict $duty]} {
    close $file
    fail "activity line [expr {$data + 1}] does not parse: [string range $line 0 100]"
  }
  incr data
  set pin [string map {\\ ""} $pin]
  if {$pin eq "core_clk" || [regexp {\.(CLK|ENA|SE|GCLK)$} $pin]} { dict set rows $pin [list $density $duty] }
}
close $file
if {![dict exists $rows core_clk]} { fail "the activity table has no row for core_clk" }
lassign [dict get $rows core_clk] clock_density clock_duty
if {$clock_density <= 0} { fail "core_clk does not toggle in the activity table" }
# Transitions per clock cycle: the clock itself makes two
set period [expr {2.0 / $clock_density}]
puts [format "activity: %d rows, core_clk period %.4f ns" $data [expr {$period * 1e9}]]

proc gate_row {name pin} {
  foreach key [list $name [regsub {_copy[0-9]+$} $name ""]] {
    if {[dict exists $::rows $key.$pin]} {
      lassign [dict get $::rows $key.$pin] density duty
      return [list [expr {$density * $::period}] $duty]
    }
  }
  fail "no activity for [regsub {_copy[0-9]+$} $name ""] (pin $pin)"
}
proc annotate {name pin activity} {
  set_power_activity -pins [get_pins [string map {[ \\[ ] \\]} $name]/$pin] -activity [lindex $activity 0] -duty [lindex $activity 1]
}

# Walk the tree from the clock port
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on core_clk" }
set queue [list [list [$port getNet] [list 2.0 $clock_duty]]]
set cells {}
set sinks 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net activity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      lappend cells $inst
      annotate $name CLK $activity
      foreach gate_pin {ENA SE GCLK} { annotate $name $gate_pin [gate_row $name $gate_pin] }
      lappend queue [list [[$inst findITerm GCLK] getNet] [gate_row $name GCLK]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      lappend cells $inst
      annotate $name A $activity
      annotate $name Y $activity
      lappend queue [list [[$inst findITerm Y] getNet] $activity]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
      annotate $name $pin $activity
      incr sinks
    } else {
      fail "clock reaches $name ($master) at pin $pin, which is no buffer, gate or register"
    }
  }
}
if {![llength $cells]} { fail "no clock tree cells below core_clk" }

# Sum by role
# The roles follow the clock stage's names. Dynamic power holds each cell's
# internal power and the switching of the nets that it drives.
proc role {name} {
  foreach {pattern text} {*u_clock_gate* "unit gate" *_copy* "bank gate copy" clockgate* "bank gate"
                          clkbuf_trunk_* trunk clkbuf_cluster_* cluster clkbuf_leaf_* leaf
                          clkbuf_delay_* delay clkbuf_macro* "macro feed"} {
    if {[string match $pattern $name]} { return $text }
  }
  return "other clock buffer"
}
set totals [dict create]
set dynamic 0.0
set leakage 0.0
foreach inst $cells {
  set name [string map {\\ ""} [$inst getName]]
  lassign [sta::instance_power [get_cells [string map {[ \\[ ] \\]} $name]] [sta::cmd_scene]] internal switching leak
  set role [role $name]
  if {![dict exists $totals $role]} { dict set totals $role {0 0.0} }
  lassign [dict get $totals $role] count power
  dict set totals $role [list [incr count] [expr {$power + $internal + $switching}]]
  set dynamic [expr {$dynamic + $internal + $switching}]
  set leakage [expr {$leakage + $leak}]
}
foreach role [lsort [dict keys $totals]] {
  lassign [dict get $totals $role] count power
  puts [format "role %-20s %6d cells %8.3f mW" $role $count [expr {$power * 1e3}]]
}
puts [format "clock tree: %d cells, %d sinks, dynamic %.3f mW, leakage %.4f mW, total %.3f mW" \
  [llength $cells] $sinks [expr {$dynamic * 1e3}] [expr {$leakage * 1e3}] [expr {($dynamic + $leakage) * 1e3}]]
puts "CLOCK POWER PASS"
