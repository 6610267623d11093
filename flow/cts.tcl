# chebec_cbf clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
read_sdc $::env(FLOW_SDC)
set_wires
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked far
# ahead of the registers next to them. Each macro clock pin is driven later
# from the tree that clocks its own read-data registers, which its wrapper
# names rdata.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set pin_box [$pin getBBox]
  set wrapper [string range [$inst getName] 0 [expr {[string last . [$inst getName]] - 1}]]
  set readers {}
  set best ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[string match ICG* [[$sink getMaster] getName]] && ![string match *u_clock_gate* [$sink getName]]} {
      lappend sinks {*}[[[$sink findITerm GCLK] getNet] getITerms]
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {[string first "$wrapper.rdata" [$sink getName]] != 0} continue
    lappend readers $sink
    set sink_box [$sink getBBox]
    set distance [expr {abs([$sink_box xMin] - [$pin_box xMin]) + abs([$sink_box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no read register of [$inst getName] on its clock" }
  lappend macro_clocks $pin $best $readers
  $pin disconnect
}

# Build one tree from the west clock pin
# Clock wires are estimated on M5, where the tree is routed, and the skew is
# bounded so that port registers stay together for the port budgets. Smaller
# buffers serve the leaves behind the register bank gates: with BUFx12 alone
# the tree came 47 to 52 ps later, with more hold buffers behind it.
set_wire_rc -clock -layer M5
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_dffhqnx1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 30 -max_slew 50

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Hang the SRAM clock pins on the register tree
# A macro clock pin sits at the far end of an 84 um macro edge and loads
# 25 fF, so its wire alone lags a leaf by some 70 ps. Each macro gets a
# buffer of its own in the strip below its pin, fed from the tree net that
# brings its clock nearest to 30 ps ahead of the mean of its read registers.
# The macro inputs need 50 ps of hold, and the early clock also gives the
# read data more of the cycle. Only tree nets driven within 40 um of the
# buffer are taken, because a long branch added to a balanced net made the
# registers below it late and doubled the skew.
set macro_lead -30.0
set feed_reach 40.0
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc remove_tap {tap} {
  set net [[$tap findITerm Y] getNet]
  [$tap findITerm A] disconnect
  [$tap findITerm Y] disconnect
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
}
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc driver_input {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    set input [$driver findITerm A]
    if {$input ne "NULL"} { return [$input getNet] }
  }
  return ""
}
proc clock_feed {register} {
  # Start above a synthesized gate, because the nets behind it stop with it
  set net [[$register findITerm CLK] getNet]
  while {$net ne "" && $net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[string match *u_clock_gate* [$driver getName]]} break
      return [[$driver findITerm CLK] getNet]
    }
    set net [driver_input $net]
  }
  driver_input [[$register findITerm CLK] getNet]
}
proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers { set sum [expr {$sum + [clock_arrival [$register findITerm CLK]]}] }
  expr {$sum / [llength $registers]}
}
set index 0
foreach {pin register readers} $macro_clocks {
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set buffer_x [$pin_box xMin]
  set buffer_y [expr {[$macro_box yMin] - round(3.0 * $dbu)}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # Walk up the tree while the macro clock is later than the aim
  # A net driven from farther away feeds the macro through a small tap
  # buffer beside its driver, so the long wire loads the tap and not the
  # balanced tree net.
  set feed [clock_feed $register]
  set best ""
  set best_tap ""
  set level 0
  while {$feed ne "" && $feed ne "NULL"} {
    set driver [driver_of $feed]
    if {$driver eq ""} break
    lassign [$driver getLocation] driver_x driver_y
    set reach [expr {(abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / double($dbu)}]
    set tap ""
    if {$reach > $feed_reach} {
      set tap [odb::dbInst_create $block $tap_master "clkbuf_macro_tap_${index}_$level"]
      set tap_net [odb::dbNet_create $block "clknet_macro_tap_${index}_$level"]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $feed
      [$tap findITerm Y] connect $tap_net
      $tap setLocation $driver_x $driver_y
      $tap setPlacementStatus PLACED
      [$buffer findITerm A] connect $tap_net
    } else {
      [$buffer findITerm A] connect $feed
    }
    estimate_parasitics -placement
    set target [expr {[mean_arrival $readers] + $macro_lead}]
    set lag [expr {[clock_arrival $pin] - $target}]
    if {$best eq "" || abs($lag) < abs($best_lag)} {
      if {$best_tap ne ""} { remove_tap $best_tap }
      set best $feed
      set best_tap $tap
      set best_lag $lag
    } elseif {$tap ne ""} {
      remove_tap $tap
    }
    if {$lag < 0} break
    set feed [driver_input $feed]
    incr level
  }
  if {$best_tap ne ""} {
    [$buffer findITerm A] connect [[$best_tap findITerm Y] getNet]
  } else {
    [$buffer findITerm A] connect $best
  }
  puts [format "cts: %s clocked %.1f ps from its %d read registers, fed by %s%s" [[$pin getInst] getName] \
    [expr {$best_lag + $macro_lead}] [llength $readers] [$best getName] [expr {$best_tap ne "" ? " through a tap" : ""}]]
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
repair_timing -setup -skip_cell_moves
# Free the delay cells for hold repair
# The hold buffers replace the enable multiplexers that clock gating took
# off short paths, and HB cells give more delay for their area than BUFx2.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

save_stage 4_cts
