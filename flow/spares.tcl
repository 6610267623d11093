# chebec_cbf spare cells

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# Each group holds what a late fix in a lane, the packer or the streamer
# needs. ASAP7 has no 2:1 multiplexer, so a select is an AO22 with one of the
# inverters for the select's complement.
set group_cells {
  INVx1 6 BUFx2 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1
  XOR2x1 2 XNOR2x1 2 AO22x1 2 DFFHQNx1 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Find a row at a point
proc row_at {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x * $dbu >= [$box xMin] + 2 * $dbu && $x * $dbu <= [$box xMax] - 6 * $dbu &&
        $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# Find the M9 strap pairs
set strap_edges {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend strap_edges [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
}
set pairs {}
foreach x [lsort -real $strap_edges] {
  if {[llength $pairs] && $x - [lindex $pairs end end] < 3.0} {
    lset pairs end end+1 $x
  } else {
    lappend pairs [list $x]
  }
}
set pair_centres [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair end]) / 2.0}}]

# Group sites
# Groups stand midway between neighbouring M9 strap pairs, at two heights in
# the strip. Every rail under
# a pair climbs to M9 through a via stack that takes horizontal tracks, and
# groups placed 2 um beside the pairs overflowed global routing there. The
# pairs are about 22 um apart in the strip, so no register is further than
# about 16 um from a group. The row check drops the sites outside the rows.
set sites {}
foreach y {14.0 36.0} {
  foreach left [lrange $pair_centres 0 end-1] right [lrange $pair_centres 1 end] {
    lappend sites [expr {($left + $right) / 2.0}] $y
  }
}

# Add the pockets
# Each pocket is narrower than two strap pitches and gets one group at
# each height, at the middle of its rows.
foreach y {58.0 76.0} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} continue
    if {[$box xMax] - [$box xMin] < 12 * $dbu} continue
    lappend sites [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y
  }
}
puts "spares: [llength $pair_centres] M9 strap pairs, [expr {[llength $sites] / 2}] candidate sites"

# Collect the fixed cells of each row
# Taps and macros stay where they are, so the spares are placed around them.
set obstacles [dict create]
set row_bottom [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set first [expr {$row_bottom + max(0, ([$box yMin] - $row_bottom) / $row_pitch) * $row_pitch}]
  for {set row_y $first} {$row_y < [$box yMax]} {incr row_y $row_pitch} {
    dict lappend obstacles $row_y [list [$box xMin] [$box xMax]]
  }
}

# Find a legal place in a row for a cell of a given width
proc free_x {row start width} {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
  set blocked [expr {[dict exists $::obstacles [$row_box yMin]] ? [dict get $::obstacles [$row_box yMin]] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $blocked {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$origin + int(ceil(double($right - $origin) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$row_box xMax]} { return -1 }
  return $x
}

# Place the groups
# Cells go side by side over three rows at the site, on legal places that
# stay fixed, so that the timed global placement spreads the logic around
# them. Inputs are tied low, outputs stay open, and the flops take the clock
# of the register tree.
set clock_net [$block findNet core_clk]
set spare_list [open $::build_dir/spares.tsv w]
puts $spare_list "instance\tmaster\tx_um\ty_um"
set group 0
set spare_count 0
set spare_area 0.0
foreach {x y} $sites {
  set row [row_at $x $y]
  if {$row eq ""} {
    puts [format "spares: no row at (%.1f, %.1f), site skipped" $x $y]
    continue
  }
  set row_box [$row getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set lanes {}
  foreach offset {0 1 -1} {
    set lane_row [row_at $x [expr {([$row_box yMin] + ($offset + 0.5) * $row_height) / double($dbu)}]]
    if {$lane_row ne ""} { lappend lanes $lane_row }
  }
  set tie_nets {}
  foreach side {0 1} {
    set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie$side]
    set net [odb::dbNet_create $block spare_g${group}_tie${side}_net]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
  }
  set cells {}
  foreach {type count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster ${type}_ASAP7_75t_L]
      set name spare_g${group}_[string tolower $type]_$index
      set inst [odb::dbInst_create $block $master $name]
      set input 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [lindex $tie_nets [expr {$input % 2}]]
          incr input
        }
      }
      lappend cells $inst
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  foreach side {0 1} {
    lappend cells [$block findInst spare_g${group}_tie$side]
  }
  set cursors [lrepeat [llength $lanes] [expr {int(($x - 2.5) * $dbu)}]]
  set index 0
  foreach inst $cells {
    set lane [expr {$index % [llength $lanes]}]
    set lane_row [lindex $lanes $lane]
    set width [[$inst getMaster] getWidth]
    set cell_x [free_x $lane_row [lindex $cursors $lane] $width]
    if {$cell_x < 0} { error "spares: no room for [$inst getName] in the row at [expr {[[$lane_row getBBox] yMin] / double($dbu)}] um" }
    $inst setOrient [$lane_row getOrient]
    $inst setLocation $cell_x [[$lane_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset cursors $lane [expr {$cell_x + $width}]
    dict lappend obstacles [[$lane_row getBBox] yMin] [list $cell_x [expr {$cell_x + $width}]]
    if {![string match *_tie* [$inst getName]]} {
      set box [$inst getBBox]
      puts $spare_list [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    incr index
  }
  incr group
}
close $spare_list

# Check that every spare flop takes the clock
foreach inst [$block getInsts] {
  if {![string match spare_g*_dffhqnx1_* [$inst getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} { error "spares: [$inst getName] is not on core_clk" }
}
puts [format "spares: %d groups, %d cells, %.1f um2" $group $spare_count $spare_area]

# Keep the spares through repair
# Repair would size or remove the cells and buffer the tie nets. The clock
# tree stage frees the flops while it builds the tree, because the tree
# builder refuses a dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_g*_net [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect

save_stage 3_2_spares
