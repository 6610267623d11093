# chebec_cbf scan insertion

# Swap every flop for its scan twin
# SDFH stores the complement of its selected input and drives QN, exactly as
# DFFHQN does for D, so the swap keeps the function with SE low.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set lib_db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $name - size flavour]} continue
    set twin [$lib_db findMaster SDFHx${size}_ASAP7_75t_L]
    if {$twin eq "NULL"} { error "scan: no scan twin for $name" }

    # Rebuild the instance, because swapMaster refuses masters with more pins
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename "${inst_name}_swapped"
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan: not swapped [$inst getName] ([$master getName])"
      incr left
    }
  }
  if {$left} { error "scan: $left flops have no scan twin" }
  puts "scan: swapped $swapped flops"

  # Open the clock gates in shift
  # Synthesis ties the test enable of the gates that it adds low. Each one
  # goes to scan_en, so that every flop behind a gate shifts.
  set tie_nets {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tie [expr {$net eq "NULL" ? "" : [driver_inst $net]}]
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan: test enable of [$inst getName] is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set tie_nets [$net getName] $net
    incr gates
  }

  # Remove ties left without loads
  foreach net [dict values $tie_nets] {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set tie [driver_inst $net]
    [$tie findITerm L] disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "scan: $gates clock gates take scan_en as test enable"
}

# Return the instance that drives a net
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Trace a net back through buffers and inverters to its source
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "inst:[$inst getName]" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Find the registers of the reset tree
# The tree starts at the registers that match the pattern and goes on
# through registers whose data comes straight from one of them.
proc scan_reset_tree {reset_pattern} {
  set block [ord::get_db_block]
  set tree {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $reset_pattern [$inst getName]]} {
      dict set tree "inst:[$inst getName]" 1
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set grown 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set key "inst:[$inst getName]"
      if {[dict exists $tree $key]} continue
      if {[dict exists $tree [scan_source [[$inst findITerm D] getNet]]]} {
        dict set tree $key 1
        incr grown
      }
    }
    if {!$grown} break
  }
  return $tree
}

# Tell whether a flop is reset
# A flop counts as reset when the gate in front of its data pin reads the
# reset tree, which is how synthesis leaves a written synchronous reset.
proc scan_is_reset_flop {inst tree} {
  if {[dict exists $tree "inst:[$inst getName]"]} { return 0 }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 0 }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [dict exists $tree [scan_source [$input getNet]]]} { return 1 }
    }
  }
  return 0
}

# Tell whether a flop drives a port through its port buffer
# A chain must not end on such a flop, because the chain trace would reach
# the functional port before scan_out.
proc scan_drives_port {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
  return 0
}

# Put a buffer behind a net and return the net that it drives
proc scan_port_buffer {net name {driven ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
  if {$driven eq ""} { set driven [odb::dbNet_create $block "${name}_buffered"] }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  return $driven
}

# Stitch the chains by location
# Flops are cut into equal slices along the strip and each slice is walked
# in columns of alternating direction. Each chain ends on the reset flop
# nearest its slice, so that scan_out is known after reset.
proc stitch_scan_chains {chain_count max_length reset_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree [scan_reset_tree $reset_pattern]
  puts "scan: [dict size $tree] registers in the reset tree"
  set flops {}
  set resets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $x $y $inst]
    if {[scan_is_reset_flop $inst $tree] && ![scan_drives_port $inst]} { lappend resets [list $x $inst] }
  }
  set total [llength $flops]
  puts "scan: $total flops, [llength $resets] of them reset"
  # Stitch even when the chains come out too long, so that the layout goes on;
  # the floorplan check then fails on the chain length.
  if {$total > $chain_count * $max_length} {
    puts "scan: warning, $total flops do not fit $chain_count chains of $max_length"
  }
  if {[llength $resets] < $chain_count} {
    error "scan: only [llength $resets] reset flops for $chain_count chains"
  }
  set flops [lsort -real -index 0 $flops]

  # Pick the end of each chain
  set ends {}
  set taken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set centre [expr {([lindex $flops $first 0] + [lindex $flops $last 0]) / 2.0}]
    set best ""
    foreach candidate $resets {
      lassign $candidate x inst
      if {[dict exists $taken $inst]} continue
      if {$best eq "" || abs($x - $centre) < $best_distance} {
        set best $inst
        set best_distance [expr {abs($x - $centre)}]
      }
    }
    dict set taken $best 1
    lappend ends $best
  }

  set column 5.0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set ranked {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      if {[dict exists $taken $inst]} continue
      set band [expr {int(floor($x / $column))}]
      set along [expr {$band % 2 ? -$y : $y}]
      lappend ranked [list $band $along $inst]
    }
    set order [lmap flop [lsort -real -index 1 [lsort -integer -index 0 $ranked]] { lindex $flop 2 }]
    set end_flop [lindex $ends $chain]
    lappend order $end_flop
    if {[llength $order] > $max_length} {
      puts "scan: warning, chain $chain has [llength $order] flops, more than $max_length"
    }

    # Connect scan_in, the flops in turn and scan_out, each port through a buffer
    # Sign-off wants a buffer between every switching port and the logic, and
    # the ports had no loads yet when the flow buffered the others.
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    set net [scan_port_buffer $net "scan_in_$chain"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set ties_only 1
      foreach iterm [$old getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} { set ties_only 0 }
      }
      if {$ties_only} { odb::dbNet_destroy $old }
    }
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $output connect $port_net
    scan_port_buffer $net "scan_out_$chain" $port_net
    puts "scan: chain $chain has [llength $order] flops and ends on [$end_flop getName]"
  }

  # Remove tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}

# Follow a chain from a net to the scan inputs it feeds
# Repair may have put buffers or inverters on a chain, so each hop looks
# through them.
proc scan_next_flops {net} {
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

# Read the clock arrival at the driver of a tree net
proc tree_arrival {net} {
  set driver [driver_inst $net]
  if {$driver eq ""} { return 0.0 }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set time [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} { return $time }
    }
  }
  error "scan: no clock arrival at the driver of [$net getName]"
}

# Order each chain by clock leaf
# A hop between registers of one leaf buffer sees no skew, so after the
# tree each chain visits every leaf cluster once, in the order in which the
# placement walk first met it, and keeps its reset flop at the end.
proc restitch_by_clock_leaf {chain_count} {
  set block [ord::get_db_block]
  set hops 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_buffer [$block findInst "scan_in_${chain}_buffer"]
    if {$port_buffer ne "NULL"} { set input_net [[$port_buffer findITerm Y] getNet] }
    set order {}
    set net $input_net
    while 1 {
      set next [scan_next_flops $net]
      if {[llength $next] != 1} break
      lappend order [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {[llength $order] < 2} { error "scan: chain $chain cannot be traced" }
    set end_flop [lindex $order end]
    set rank [dict create]
    set arrival [dict create]
    set gate_rank [dict create]
    set keyed {}
    set position 0
    foreach inst [lrange $order 0 end-1] {
      # Group flops behind synthesized gates by the tree net above the gate
      set leaf_net [[$inst findITerm CLK] getNet]
      set leaf [$leaf_net getName]
      set gate [driver_inst $leaf_net]
      set tree_net $leaf_net
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && ![string match *u_clock_gate* [$gate getName]]} {
        set tree_net [[$gate findITerm CLK] getNet]
      } elseif {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
        set tree_net [[$gate findITerm A] getNet]
      }
      set tree [$tree_net getName]
      if {![dict exists $rank $tree]} {
        dict set rank $tree [dict size $rank]
        dict set arrival $tree [tree_arrival $tree_net]
      }
      if {![dict exists $gate_rank $leaf]} { dict set gate_rank $leaf [dict size $gate_rank] }
      lappend keyed [list [dict get $rank $tree] [dict get $gate_rank $leaf] $position $inst $tree]
      incr position
    }
    # Visit the clusters from the latest clock to the earliest
    # A hop into a cluster that is clocked earlier than the one it leaves
    # cannot miss hold, so only hops inside a cluster need delay cells.
    set cluster_order [lsort -real -decreasing -index 1 [lmap {tree time} $arrival { list $tree $time }]]
    set position 0
    foreach item $cluster_order {
      dict set rank [lindex $item 0] $position
      incr position
    }
    set keyed [lmap item $keyed { lreplace $item 0 0 [dict get $rank [lindex $item 4]] }]
    set keyed [lsort -integer -index 1 $keyed]
    set order [lmap item [lsort -integer -index 0 $keyed] { lindex $item 3 }]
    lappend order $end_flop
    set net $input_net
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    incr hops [dict size $rank]
    puts "scan: chain $chain now visits [dict size $rank] clock leaves"
  }

  # Remove buffers and inverters that no longer drive anything
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
      if {[$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { lappend dead $inst }
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { $iterm disconnect; odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "scan: removed $removed buffers left without loads"
}
