# chebec_cbf clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
read_sdc $::env(FLOW_SDC)
set_wires
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked far
# ahead of the registers next to them. Each macro clock pin is driven later
# from the tree that clocks the register nearest to that pin.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set pin_box [$pin getBBox]
  set best ""
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![string match SDFH* [[$sink getMaster] getName]]} continue
    set sink_box [$sink getBBox]
    set distance [expr {abs([$sink_box xMin] - [$pin_box xMin]) + abs([$sink_box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register shares the clock of [$inst getName]" }
  lappend macro_clocks $pin $best
  $pin disconnect
}

# Build one tree from the west clock pin
# Clock wires are estimated on M5, where the tree is routed, and the skew is
# bounded so that port registers stay together for the port budgets.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -max_skew 30 -max_slew 50

# Hang the SRAM clock pins on the register tree
# A macro clock pin sits at the far end of an 84 um macro edge and loads
# 25 fF, so its wire alone lags a leaf by some 70 ps. Each macro gets a
# buffer of its own in the strip below its pin, fed from the tree net that
# brings its clock nearest to 30 ps ahead of the register nearest the pin.
# The macro inputs need 50 ps of hold, and the early clock also gives the
# read data more of the cycle.
set macro_lead -30.0
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}
proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
set index 0
foreach {pin register} $macro_clocks {
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$macro_box yMin] - round(3.0 * $dbu)}]
  $buffer setPlacementStatus PLACED

  # Walk up the tree while the macro clock is later than the aim
  set feed [driver_input [[$register findITerm CLK] getNet]]
  set best ""
  while {$feed ne "" && $feed ne "NULL"} {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set target [expr {[clock_arrival [$register findITerm CLK]] + $macro_lead}]
    set lag [expr {[clock_arrival $pin] - $target}]
    if {$best eq "" || abs($lag) < abs($best_lag)} {
      set best $feed
      set best_lag $lag
    }
    if {$lag < 0} break
    set feed [driver_input $feed]
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s clocked %.1f ps from %s" [[$pin getInst] getName] [expr {$best_lag + $macro_lead}] [$register getName]]
  incr index
}
global_connect
detailed_placement

# Order the chains by clock leaf
source $::env(FLOW_DIR)/scan.tcl
restitch_by_clock_leaf 16

# Time against the built tree
estimate_parasitics -placement
report_clock_skew

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

save_stage 4_cts
