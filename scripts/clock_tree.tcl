# Clock arrival by register group

proc fail {reason} {
  puts "CLOCK TREE FAIL $reason"
  exit 1
}

# Take the lane count from the build configuration unless make gives one
set lanes ""
if {[info exists ::env(LANES)] && [string is integer -strict $::env(LANES)]} {
  set lanes $::env(LANES)
} else {
  set config [open [file join [file dirname [info script]] .. rtl cbf_config.vh]]
  regexp {`define\s+CBF_LANES\s+([0-9]+)} [read $config] - lanes
  close $config
}
if {$lanes eq ""} { fail "no lane count" }

set corner slow
if {[info exists ::env(CHECK_CORNER)]} { set corner $::env(CHECK_CORNER) }
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} { fail "unknown corner '$corner' (slow or fast)" }
foreach variable {CHECK_DB CHECK_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} { fail "no file in $variable" }
}
puts "database: $::env(CHECK_DB)"
puts "corner: $corner, lanes $lanes"

# Read one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tag [dict get $tags $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(CHECK_DB)" }

# Constrain the functional mode with the built clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set clocks [all_clocks]
if {[llength $clocks] != 1} { fail "[llength $clocks] clocks, the tree walk takes one" }
set clock_port [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]
set root_bterm [$block findBTerm $clock_port]
if {$root_bterm eq "NULL" || [$root_bterm getNet] eq "NULL"} { fail "clock port $clock_port has no net" }

# Walk the tree from the clock port
# Buffers, inverters and the register bank gates of synthesis pass the walk
# on, a unit clock gate starts a subtree of its own, and every other load is
# a sink that must be a register or macro.
set queue [list [list [$root_bterm getNet] 0 "" {}]]
set tree_cells 0
set unrouted {}
set unknown {}
set registers {}
set macros {}
set gates {}
set bank_gates {}
set buffers {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net levels gate path
  set queue [lrange $queue 1 end]
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    set level($pin_name) $levels
    set box_of($pin_name) [$inst getBBox]
    set gate_of($pin_name) $gate
    set path_of($pin_name) $path
    set cell_name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
      lappend macros $pin_name
    } elseif {[$master findMTerm GCLK] ne "NULL" && ![string match *u_clock_gate* [$inst getName]]} {
      lappend bank_gates [string map {\\ ""} [$inst getName]]/CLK
      incr tree_cells
      lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$levels + 1}] $gate [linsert $path 0 $cell_name]]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set gate_name [string map {\\ ""} [$inst getName]]
      lappend gates $gate_name
      incr tree_cells
      lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$levels + 1}] $gate_name [linsert $path 0 $cell_name]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      incr tree_cells
      lappend buffers $pin_name
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$levels + 1}] $gate [linsert $path 0 $cell_name]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $pin_name
      set is_register($pin_name) 1
    } else {
      lappend unknown $pin_name
    }
  }
}
puts [format "tree: %d buffers and gates, %d unit clock gates, %d bank clock gates, %d registers, %d macros" \
  $tree_cells [llength $gates] [llength $bank_gates] [llength $registers] [llength $macros]]

# Refuse a database without a routed tree
if {[llength $unknown]} { fail "[llength $unknown] clock loads that are no register, gate or macro ([lrange $unknown 0 2])" }
if {![llength $registers]} { fail "no register on the clock of $clock_port" }
set flat {}
foreach pin [concat $registers $macros] {
  if {$level($pin) == 0} { lappend flat $pin }
}
if {[llength $flat]} { fail "no clock tree: [llength $flat] sinks hang on the port net of $clock_port" }
# CHECK_PLACEMENT=1 reads the wires as placement estimates instead, so that
# a clock stage's database can be judged before routing; its figures are
# then no routed figures and the log says so.
set placement [expr {[info exists ::env(CHECK_PLACEMENT)] && $::env(CHECK_PLACEMENT) eq "1"}]
if {[llength $unrouted] && !$placement} { fail "[llength $unrouted] clock nets not routed ([lrange $unrouted 0 2])" }

# Extract the routed wires
source $platform/setRC.tcl
source $::env(FLOW_DIR)/via_resistance.tcl
if {$placement} {
  puts "extracting none: placement estimates of $::env(CHECK_DB)"
  estimate_parasitics -placement
} else {
  puts "extracting $::env(CHECK_DB)"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Read the arrival at each sink
# A pin whose arrival is not a finite time was not reached by the clock, so
# the figures would leave it out unseen.
proc read_arrivals {pins property} {
  set arrivals [dict create]
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { fail "pin $name not found by the timer" }
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} { fail "no clock arrival at $name ($property '$time')" }
    dict set arrivals $name $time
  }
  return $arrivals
}

# Measure the register skew with the derates of the constraints
set late [read_arrivals $registers arrival_max_rise]
set early [read_arrivals $registers arrival_min_rise]
set late_max [tcl::mathfunc::max {*}[dict values $late]]
set early_min [tcl::mathfunc::min {*}[dict values $early]]

# Report the worst skew between pins of timed paths
# Each read is repeated with the clock gate enables and then the macro clock
# pins cut, because both are clocked early on purpose and hide the skew
# between registers behind them.
proc clock_skew {scope check} {
  sta::redirect_string_begin
  if {$check eq "hold"} { report_clock_skew -hold -digits 1 } else { report_clock_skew -setup -digits 1 }
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Clock \S+$} $line]} continue
    if {[regexp {^(-?[0-9.]+) source latency (\S+) [\^v]$} $line - source_latency source]} continue
    if {[regexp {^(-?[0-9.]+) target latency (\S+) [\^v]$} $line - target_latency target]} continue
    if {[regexp {^(-?[0-9.]+) (clock uncertainty|CRPR)$} $line]} continue
    if {[regexp "^(-?\[0-9.\]+) $check skew\$" $line - skew]} { incr found; continue }
    fail "unparsed line of report_clock_skew: '$line'"
  }
  if {$found != 1} { fail "report_clock_skew gave $found $check skews for $scope" }
  puts [format "skew %-14s %-5s %7.1f ps  (source latency %.1f at %s, target latency %.1f at %s)" \
    $scope $check $skew $source_latency $source [expr {-$target_latency}] $target]
}
foreach check {setup hold} { clock_skew "all timed" $check }
set gate_cells [get_cells [lmap name $gates { string map {[ \\[ ] \\]} $name }]]
if {[llength $bank_gates]} {
  set gate_cells [concat $gate_cells [get_cells [lmap pin $bank_gates { string map {[ \\[ ] \\]} [file dirname $pin] }]]]
}
set_disable_timing -from CLK -to ENA $gate_cells
foreach check {setup hold} { clock_skew "without gates" $check }
set macro_cells [get_cells [lmap name $macros { string map {[ \\[ ] \\]} [file dirname $name] }]]
set_disable_timing -from clk $macro_cells
foreach check {setup hold} { clock_skew "registers only" $check }

# Take the derates off for the insertion delay itself
unset_timing_derate
set gate_pins [concat [lmap gate $gates { string cat $gate /CLK }] [lmap gate $gates { string cat $gate /GCLK }]]
set arrival [read_arrivals [concat $registers $macros $gate_pins $bank_gates $buffers] arrival_max_rise]

# Write every sink and tree cell with its place and arrival
if {[info exists ::env(CHECK_SINKS)]} {
  set sink_file [open $::env(CHECK_SINKS) w]
  puts $sink_file [join {pin kind x_um y_um arrival_ps level gate} \t]
  set dbu [$block getDbUnitsPerMicron]
  foreach {kind pins} [list register $registers macro $macros unit_gate [lmap gate $gates { string cat $gate /CLK }] \
                         bank_gate $bank_gates buffer $buffers] {
    foreach pin $pins {
      set box $box_of($pin)
      puts $sink_file [join [list $pin $kind [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] [format %.1f [dict get $arrival $pin]] \
        $level($pin) [expr {$gate_of($pin) eq "" ? "-" : $gate_of($pin)}]] \t]
    }
  }
  close $sink_file
  puts "sinks written to $::env(CHECK_SINKS)"
}

# Print one group
proc group_line {kind label pins} {
  global arrival level
  if {![llength $pins]} {
    puts [format "%-6s %-28s %6d  empty" $kind $label 0]
    lappend ::empty "$kind $label"
    return
  }
  set times [lmap pin $pins { dict get $arrival $pin }]
  set levels [lmap pin $pins { set level($pin) }]
  set min [tcl::mathfunc::min {*}$times]
  set max [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-6s %-28s %6d %7.1f %7.1f %7.1f %7.1f  %d-%d" $kind $label [llength $pins] $min $mean $max \
    [expr {$max - $min}] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
}
set empty {}
puts [format "%-6s %-28s %6s %7s %7s %7s %7s  %s" group "(arrival in ps, no derate)" count min mean max spread levels]

# Group the registers by unit
set units {}
for {set lane 0} {$lane < $lanes} {incr lane} { dict set units "lane $lane" {} }
foreach unit {ingest "channel buffer" SNR packer streamer other} { dict set units $unit {} }
set unit_of [dict create u_ingest ingest u_chanbuf "channel buffer" u_snr SNR u_packer packer u_streamer streamer]
foreach pin $registers {
  if {[regexp {^g_lane\[([0-9]+)\]\.} $pin - lane]} {
    set unit "lane $lane"
  } elseif {[dict exists $unit_of [lindex [split $pin .] 0]]} {
    set unit [dict get $unit_of [lindex [split $pin .] 0]]
  } else {
    set unit other
  }
  if {![dict exists $units $unit]} { fail "register $pin of a lane beyond the lane count" }
  dict lappend units $unit $pin
}
dict for {unit pins} $units { group_line unit $unit $pins }

# Group the port registers by port
# An input counts its register data pins, an output the clock pins of the
# registers that launch it. A port held constant by the mode has neither.
set ports [dict create ch_* {} rpt_* {} other {}]
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {$port_name eq $clock_port} continue
  set group other
  foreach prefix {ch_* rpt_*} {
    if {[string match $prefix $port_name]} { set group $prefix }
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    set clock_pin [file dirname [get_full_name $pin]]/CLK
    if {[info exists is_register($clock_pin)]} { dict lappend ports $group $clock_pin }
  }
}
dict for {group pins} $ports { group_line port $group [lsort -unique $pins] }

# Group the registers behind each clock gate
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} { lappend expected "g_lane\[$lane\].u_lane.u_clock_gate.u_cell" }
lappend expected u_ingest.u_clock_gate.u_cell
foreach gate $expected {
  if {[lsearch -exact $gates $gate] < 0} { fail "no clock gate $gate on the tree" }
}
set subtrees [dict create "" {}]
foreach gate $gates { dict set subtrees $gate {} }
foreach pin $registers { dict lappend subtrees $gate_of($pin) $pin }
dict for {gate pins} $subtrees {
  if {$gate eq ""} {
    group_line gate "ungated" $pins
    continue
  }
  group_line gate [string map {.u_clock_gate.u_cell ""} $gate] $pins
  puts [format "gate   %-28s CLK %.1f, GCLK %.1f, level %d" "" [dict get $arrival $gate/CLK] \
    [dict get $arrival $gate/GCLK] $level($gate/CLK)]
}

# Show the register bank gates
group_line bank "bank gates (CLK pins)" $bank_gates

# Show each macro against the registers that take its read data
group_line macro "all macros" $macros
foreach pin [lsort -dictionary $macros] {
  set macro [file dirname $pin]
  set outputs [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $macro]] -filter "direction==output"]
  set captures {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set clock_pin [file dirname [get_full_name $end]]/CLK
    if {[info exists is_register($clock_pin)]} { lappend captures [dict get $arrival $clock_pin] }
  }
  if {![llength $captures]} { fail "no register takes the read data of $macro" }
  set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  puts [format "macro  %-28s clk %.1f, level %d, its %d read registers %.1f to %.1f (mean %.1f), lead %.1f" \
    [string map {.u_macro "" u_chanbuf. "" u_packer. "" u_streamer. ""} $macro] [dict get $arrival $pin] $level($pin) \
    [llength $captures] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] $capture \
    [expr {$capture - [dict get $arrival $pin]}]]
}

# Split the register spread by branch
# Each register's tree cells are counted from the register up: its leaf
# driver is ancestor 1, the cell that drives that one ancestor 2, and so on.
# For each count, the registers are grouped by that ancestor, and the line
# gives the share of the arrival variance that lies between the groups and
# the range of the group means. The level where the share jumps is the one
# whose cells part the registers.
set register_count [llength $registers]
set grand 0.0
foreach pin $registers { set grand [expr {$grand + [dict get $arrival $pin]}] }
set grand [expr {$grand / $register_count}]
set total_variance 0.0
foreach pin $registers { set total_variance [expr {$total_variance + ([dict get $arrival $pin] - $grand) ** 2}] }
set total_variance [expr {$total_variance / $register_count}]
for {set up 1} {$up <= 8} {incr up} {
  set sums [dict create]
  set counts [dict create]
  foreach pin $registers {
    set path $path_of($pin)
    set ancestor [expr {[llength $path] >= $up ? [lindex $path $up-1] : "(port)"}]
    dict incr counts $ancestor
    if {![dict exists $sums $ancestor]} { dict set sums $ancestor 0.0 }
    dict set sums $ancestor [expr {[dict get $sums $ancestor] + [dict get $arrival $pin]}]
  }
  set between 0.0
  set means {}
  dict for {ancestor sum} $sums {
    set mean [expr {$sum / [dict get $counts $ancestor]}]
    lappend means $mean
    set between [expr {$between + [dict get $counts $ancestor] * ($mean - $grand) ** 2}]
  }
  set between [expr {$between / $register_count}]
  puts [format "branch ancestor %d: %5d groups, %5.1f%% of the variance between them, group means %.1f to %.1f ps" \
    $up [dict size $sums] [expr {$total_variance > 0 ? 100.0 * $between / $total_variance : 0.0}] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Sum up over all registers
set times [lmap pin $registers { dict get $arrival $pin }]
set min [tcl::mathfunc::min {*}$times]
set max [tcl::mathfunc::max {*}$times]
puts [format "registers: %d, arrival %.1f to %.1f ps, skew %.1f ps; with derates %.1f (early) to %.1f (late), %.1f ps" \
  [llength $registers] $min $max [expr {$max - $min}] $early_min $late_max [expr {$late_max - $early_min}]]

if {[llength $empty]} { fail "empty groups: [join $empty {, }]" }
puts "CLOCK TREE PASS"
