# chebec_cbf floorplan and scan check

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "FAIL: no design in $::env(CHECK_DB)"; exit 1 }
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "core %.3f x %.3f um" $core_width $core_height]

# Check the outline and utilization
check [expr {abs($core_width / $core_height - 4.0) < 0.02}] [format "core aspect %.3f is 4:1" [expr {$core_width / $core_height}]]
set outline [file join [file dirname $::env(CHECK_DB)] floorplan.txt]
set start_utilization 0
set channel_span {0 0}
set report_span {0 0}
if {[file exists $outline]} {
  set handle [open $outline]
  foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
      utilization { set start_utilization [lindex $line 1] }
      channel_buffer { set channel_span [lrange $line 1 2] }
      report_buffer { set report_span [lrange $line 1 2] }
    }
  }
  close $handle
}
# The outline was frozen from 63% of the freeze netlist; later netlists
# may ask for more of it, up to the 70% that leaves room for the tree and
# repair.
check [expr {abs($core_width - 515.16) < 0.001 && abs($core_height - 128.79) < 0.001}] \
  [format "core %.3f x %.3f um is the frozen 515.160 x 128.790 um" $core_width $core_height]
check [expr {$start_utilization > 0 && $start_utilization <= 0.70}] \
  [format "the synthesized netlist asks for %.1f%% of the frozen core (at most 70%%)" [expr {100 * $start_utilization}]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$used / ($core_width * $core_height)}]
check [expr {$placed_utilization <= 0.72}] [format "placed utilization %.1f%% leaves room for the tree and routing (at most 72%%)" [expr {100 * $placed_utilization}]]

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 18}] "[llength $macros] macros (18)"
set orientations_ok 1
set flush_ok 1
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    puts "  [$inst getName] is [$inst getOrient]"
    set orientations_ok 0
  }
  if {abs([um [[$inst getBBox] yMax]] - $core_top) > 0.01} {
    puts "  [$inst getName] is not flush with the north edge"
    set flush_ok 0
  }
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    puts "  [$inst getName] is not fixed"
    set orientations_ok 0
  }
}
check $orientations_ok "macros are fixed in R0 or MY"
check $flush_ok "macros are flush with the north core edge"

# Check that each pair faces its pin channel
set row [lsort -real -index 0 [lmap inst $macros { list [um [[$inst getBBox] xMin]] $inst }]]
set pairs_ok 1
set pair_count 0
for {set i 0} {$i < [llength $row] - 1} {incr i} {
  set west [lindex $row $i 1]
  set east [lindex $row [expr {$i + 1}] 1]
  if {[[$west getMaster] getName] ne [[$east getMaster] getName]} continue
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} continue
  set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  set wanted [expr {[[$west getMaster] getName] eq "fakeram_256x128" ? 10.0 : 12.0}]
  if {abs($channel - $wanted) > 0.5} {
    puts [format "  channel of %.2f um between %s and %s" $channel [$west getName] [$east getName]]
    set pairs_ok 0
  }
  incr pair_count
}
check [expr {$pairs_ok && $pair_count == 8}] "$pair_count mirrored pairs face pin channels of 10 and 12 um (8)"

# Check the keep-outs
# Every gap in the macro row that is too narrow for a tapped row must be
# blocked, and no standard cell may sit in a blockage or a macro halo.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set gaps_ok 1
for {set i 0} {$i < [llength $row] - 1} {incr i} {
  set left [um [[[lindex $row $i 1] getBBox] xMax]]
  set right [um [[[lindex $row [expr {$i + 1}] 1] getBBox] xMin]]
  if {$right - $left < 0.1 || $right - $left >= 18.0} continue
  set covered 0
  foreach box $blockages {
    if {[um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01} { set covered 1 }
  }
  if {!$covered} {
    puts [format "  gap %.2f to %.2f um has no blockage" $left $right]
    set gaps_ok 0
  }
}
check $gaps_ok "narrow gaps in the macro row are blocked"
set halo 2.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] && [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
      if {$intruders < 5} { puts "  [$inst getName] lies in a blockage" }
      incr intruders
    }
  }
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[um [$box xMax]] > [um [$outer xMin]] - $halo + 0.001 && [um [$box xMin]] < [um [$outer xMax]] + $halo - 0.001 &&
        [um [$box yMax]] > [um [$outer yMin]] - $halo + 0.001 && [um [$box yMin]] < [um [$outer yMax]] + $halo - 0.001} {
      if {$intruders < 5} { puts "  [$inst getName] lies in the halo of [$macro getName]" }
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no standard cell in a blockage or macro halo ($intruders found)"
set short_rows 0
foreach row_object [$block getRows] {
  set row_box [$row_object getBBox]
  if {[um [$row_box dx]] >= 14.0} continue
  set blocked 0
  foreach box $blockages {
    if {[$box xMin] <= [$row_box xMin] && [$box xMax] >= [$row_box xMax] && [$box yMin] <= [$row_box yMin] && [$box yMax] >= [$row_box yMax]} { set blocked 1 }
  }
  if {!$blocked} { incr short_rows }
}
check [expr {$short_rows == 0}] "no open row shorter than 14 um ($short_rows found)"

# Check the pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set sides_ok 1
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    ch_* { set wanted north }
    rpt_* { set wanted south }
    default { set wanted west }
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    puts "  $name is on the $side edge, wanted $wanted"
    set sides_ok 0
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { set pin_layers_ok 0 }
    }
  }
}
check $sides_ok "ports on their edges (ch_ north, rpt_ south, core_ and scan_ west)"

# Check where the two data ports stand along their edges
proc pin_xs {pattern} {
  set xs {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
  }
  return $xs
}
lassign $channel_span channel_left channel_right
set xs [pin_xs ch_*]
set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
check [expr {[tcl::mathfunc::min {*}$xs] >= $channel_left && [tcl::mathfunc::max {*}$xs] <= $channel_right &&
  abs($centre - ($channel_left + $channel_right) / 2.0) < 10.0}] \
  [format "channel port centred over the channel buffer (pins at %.1f, buffer centre %.1f)" $centre [expr {($channel_left + $channel_right) / 2.0}]]
lassign $report_span report_left report_right
set xs [pin_xs rpt_*]
check [expr {[tcl::mathfunc::min {*}$xs] >= $report_left && [tcl::mathfunc::max {*}$xs] <= $core_right}] \
  [format "report port under the report buffer and streamer (pins from %.1f to %.1f um)" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]

# Check the routing layers
set top_layer [$block getMaxRoutingLayer]
check [expr {$top_layer > 0 && $top_layer <= 7 && $pin_layers_ok}] "signal routing and pins stay on M1 to M7 (top level $top_layer)"
set supply_ok 1
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set pins_on_m9 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} { set pins_on_m9 1 }
      }
    }
  }
  if {!$pins_on_m9} { set supply_ok 0 }
}
check $supply_ok "supply pins on the M9 straps"

# Check that every rail under an M9 strap of its net reaches it
# A strap that overhangs the end of a rail can lose the via stack there
# without a message from the grid generator.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set tops {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "M8"} {
          dict lappend tops [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2"} { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
      if {$layer eq "M9"} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
  set crossed 0
  set lost 0
  foreach strap $straps {
    lassign $strap strap_left strap_right
    foreach rail $rails {
      lassign $rail rail_left rail_right rail_y
      if {$rail_right <= $strap_left || $rail_left >= $strap_right} continue
      incr crossed
      set found 0
      if {[dict exists $tops $rail_y]} {
        foreach x [dict get $tops $rail_y] {
          if {$x >= $strap_left && $x <= $strap_right} { set found 1; break }
        }
      }
      if {!$found} {
        if {$lost < 5} { puts [format "  %s rail at y %.3f has no stack under the strap at x %.2f" $net_name [um $rail_y] [um $strap_left]] }
        incr lost
      }
    }
  }
  check [expr {$crossed > 0 && $lost == 0}] "$net_name rails reach every M9 strap that crosses them ($lost of $crossed crossings without a via stack)"
}

# Trace the scan chains
# A chain may pass through buffers that repair adds, so each hop follows
# buffers and inverters to the next scan input.
source [file join [file dirname [info script]] .. flow scan.tcl]
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}
proc scan_reaches_port {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] { return [$bterm getName] }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return ""
}

# Find reset flops behind hold buffers
# Hold repair may put a delay cell between the reset gate and the D pin of a
# chain's last flop, which leaves its reset as it was. Seen to fail: a copy
# of the clocked database with that flop's D pin moved to another flop's
# output gave "chain 14 ... not a reset flop".
proc reset_flop_behind_buffers {inst tree} {
  if {[dict exists $tree "inst:[$inst getName]"]} { return 0 }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} { return 0 }
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [dict exists $tree [scan_source [$input getNet]]]} { return 1 }
  }
  return 0
}

set tree [scan_reset_tree u_reset*]
set on_chain [dict create]
set chains_ok 1
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "  scan_in\[$chain\] is not connected"
    set chains_ok 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_sinks $net]
    if {[llength $next] != 1} break
    set last [lindex $next 0]
    if {[dict exists $on_chain [$last getName]]} {
      puts "  chain $chain runs into [$last getName] twice"
      set chains_ok 0
      break
    }
    dict set on_chain [$last getName] $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set end_port [scan_reaches_port $net]
  set reset_end [expr {$last ne "" && [reset_flop_behind_buffers $last $tree]}]
  puts [format "  chain %2d: %4d flops, ends on %s at %s%s" $chain $length [expr {$last eq "" ? "-" : [$last getName]}] $end_port \
    [expr {$reset_end ? "" : ", not a reset flop"}]]
  if {$end_port ne "scan_out\[$chain\]" || $length == 0 || $length > 1500 || !$reset_end} { set chains_ok 0 }
}
# Count the flops
# Spare flops hold a tied input and drive nothing, so they stay off the
# chains (doc/specification.rst, spare cells).
set flops 0
set plain 0
set spare_flops 0
set unclocked_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr flops
  } elseif {[string match spare_g* [$inst getName]] && [string match DFFHQN* [$master getName]]} {
    incr spare_flops
    if {[[$inst findITerm CLK] getNet] eq "NULL"} { incr unclocked_spares }
  } else {
    incr plain
  }
}
check [expr {$plain == 0}] "every flop is a scan flop ($plain plain flops, $spare_flops spare flops off the chains)"
check [expr {$unclocked_spares == 0}] "every spare flop takes the clock ($unclocked_spares of $spare_flops without one)"
check [expr {$chains_ok && [dict size $on_chain] == $flops}] "16 chains of at most 1,500 flops from scan_in to scan_out, each ending on a reset flop, hold all [dict size $on_chain] of $flops scan flops"

# Check the spare groups
# Every register must have a spare group within 30 um, and the spares must
# come to 1 to 2% of the standard-cell area.
set groups [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set centres {}
dict for {group points} $groups {
  set x_sum 0.0
  set y_sum 0.0
  foreach {x y} $points {
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [expr {[llength $points] / 2}]
  lappend centres [um [expr {$x_sum / $count}]] [um [expr {$y_sum / $count}]]
}
set farthest 0.0
set farthest_name "-"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match spare_g* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest 1e9
  foreach {group_x group_y} $centres {
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check [expr {[dict size $groups] > 0 && $farthest <= 30.0}] \
  [format "every register lies within 30 um of one of %d spare groups (farthest %.1f um, %s)" [dict size $groups] $farthest $farthest_name]
check [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
  [format "spares take %.1f um2, %.2f%% of the standard-cell area (1 to 2%%)" $spare_area $spare_share]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
