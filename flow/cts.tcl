# chebec_cbf clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set_wires
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# Each macro clock pin is driven later from the tree that clocks its own
# read-data registers, which its wrapper names rdata, so that the macro and
# those registers are clocked together.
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

# Free the spare flops while their clock pins move to the leaves
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_dffhqnx1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# Find the strip and the clock entry
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set strip_top [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [um [[$inst getBBox] yMin]])}]
  }
}
set row_height 0.27
set trunk_y [expr {$core_bottom + $row_height * round(($strip_top - $core_bottom) / 2.0 / $row_height)}]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [um [$port_box xMin]]
set port_y [um [$port_box yMin]]
puts [format "cts: strip %.2f to %.2f um, trunk at y %.2f, centre at x %.2f" $core_bottom $strip_top $trunk_y $centre_x]

# Collect the sinks of each clock domain
# The port net and each unit gate's gated clock form a domain of their own.
# Their sinks are registers and register bank gates, and the unit gates
# themselves move to the centre of the trunk.
proc is_unit_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clock_gate.u_cell [$inst getName]]}
}
set unit_gates {}
foreach iterm [$port_net getITerms] {
  if {[is_unit_gate [$iterm getInst]]} { lappend unit_gates [$iterm getInst] }
}
if {![llength $unit_gates]} { error "cts: [llength $unit_gates] unit clock gates on core_clk" }
set domains [list core $port_net]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  lappend domains [$gate getName] [[$gate findITerm GCLK] getNet]
}
set domain_sinks [dict create]
foreach {domain net} $domains {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_unit_gate $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} { error "cts: clock sink [$inst getName] is a $master" }
    lappend sinks $iterm
  }
  dict set domain_sinks $domain $sinks
  puts "cts: domain $domain has [llength $sinks] sinks"
}

# Place a clock cell and wire its input
proc trunk_cell {master name x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set width [um [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block "clknet_trunk_[string map {clkbuf_trunk_ ""} $name]"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  set ::last_cell $inst
  return $net
}
set trunk_cells {}
set trunk_nets {}
set taps {}

# Feed the centre from the west pin
# At the slow corner each cell of the tree costs about 30 ps however short
# its wire, so the trunk takes few, large buffers on long, wide wires.
set feeder_master BUFx24_ASAP7_75t_L
set feeder_spacing 130.0
set feeder_length [expr {$centre_x - $core_left}]
set feeder_stages [expr {int(ceil($feeder_length / $feeder_spacing))}]
foreach iterm [$port_net getITerms] { $iterm disconnect }
set net $port_net
for {set stage 0} {$stage < $feeder_stages} {incr stage} {
  set x [expr {$core_left + 1.0 + $stage * ($feeder_length - 1.0) / $feeder_stages}]
  set net [trunk_cell $feeder_master clkbuf_trunk_feed_$stage $x $trunk_y $net]
}
set centre_net $net

# Give each domain a spine along the strip
# The centre buffer drives the two half spines from their middles, and
# each half spine feeds one tap per column of the strip, so that every tap
# is two large buffers and at most a quarter of the strip from the centre.
# A column with only a few sinks of a domain joins the next column of that
# domain, because a small tree below its tap would come out early.
set tap_count 16
set tap_width [expr {($core_right - $core_left) / $tap_count}]
set tap_least 24
proc sink_x {iterm} {
  set box [[$iterm getInst] getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc build_spine {domain root_net sinks} {
  set row [expr {$::trunk_y + $::row_height * [dict get $::domain_row $domain]}]
  set columns [dict create]
  foreach iterm $sinks {
    set column [expr {min($::tap_count - 1, int(([sink_x $iterm] - $::core_left) / $::tap_width))}]
    dict lappend columns $column $iterm
  }
  foreach half {0 1} {
    set first [expr {$half * $::tap_count / 2}]
    set last [expr {$first + $::tap_count / 2 - 1}]
    set kept {}
    for {set column $first} {$column <= $last} {incr column} {
      if {[dict exists $columns $column] && [llength [dict get $columns $column]] >= $::tap_least} { lappend kept $column }
    }
    set orphans {}
    for {set column $first} {$column <= $last} {incr column} {
      if {[dict exists $columns $column] && [lsearch $kept $column] < 0} { lappend orphans $column }
    }
    if {![llength $kept] && [llength $orphans]} {
      set kept [list [lindex $orphans 0]]
      set orphans [lrange $orphans 1 end]
    }
    foreach column $orphans {
      set nearest [lindex $kept 0]
      foreach other $kept {
        if {abs($other - $column) < abs($nearest - $column)} { set nearest $other }
      }
      dict set columns $nearest [concat [dict get $columns $nearest] [dict get $columns $column]]
      dict unset columns $column
    }
    if {![llength $kept]} continue
    if {![info exists domain_net]} {
      set domain_net [trunk_cell BUFx24_ASAP7_75t_L clkbuf_trunk_${domain}_centre $::centre_x $row $root_net]
    }
    set middle [expr {$::core_left + ($half + 0.5) * ($::core_right - $::core_left) / 2.0}]
    set spine_net [trunk_cell BUFx24_ASAP7_75t_L clkbuf_trunk_${domain}_spine$half $middle $row $domain_net]
    foreach column $kept {
      set x [expr {$::core_left + ($column + 0.5) * $::tap_width}]
      set net [trunk_cell BUFx12_ASAP7_75t_L clkbuf_trunk_${domain}_tap$column $x $row $spine_net]
      foreach iterm [dict get $columns $column] {
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::taps [list $domain $::last_cell $net [llength [dict get $columns $column]]]
    }
  }
}

# Hang the domains on the centre
# A unit gate stands at the centre and starts its own spine. The ungated
# domain passes a buffer there in place of the gate, so that every domain
# has the same number of cells above its taps.
set domain_row [dict create]
foreach {domain net} $domains {
  set sinks [dict get $domain_sinks $domain]
  set name core
  if {[regexp {g_lane\\?\[([0-9]+)} $domain - lane]} {
    set name lane$lane
  } elseif {[string match u_ingest* $domain]} {
    set name ingest
  }
  dict set domain_row $name [expr {2 * [dict size $domain_row] - 3}]
  if {$domain eq "core"} {
    set root_net [trunk_cell BUFx4_ASAP7_75t_L clkbuf_trunk_core_gate [expr {$centre_x - 3.0}] \
      [expr {$trunk_y + $row_height * [dict get $domain_row $name]}] $centre_net]
  } else {
    set gate [$block findInst $domain]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $centre_net
    set width [um [[$gate getMaster] getWidth]]
    $gate setLocation [dbu [expr {$centre_x - 3.0 - $width / 2.0}]] [dbu [expr {$trunk_y + $row_height * [dict get $domain_row $name]}]]
    $gate setPlacementStatus PLACED
    set root_net [[$gate findITerm GCLK] getNet]
  }
  build_spine $name $root_net $sinks
}
puts "cts: trunk of [llength $trunk_cells] cells, [llength $taps] taps"
foreach tap $taps {
  lassign $tap domain inst net count
  puts [format "cts: tap %-36s %-8s %5d sinks" [$inst getName] $domain $count]
}

# Route the trunk wide on the upper layers
# The trunk nets are the longest clock wires, so they get twice the width
# and spacing, which halves their resistance and their coupling.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

set trunk_count [llength $trunk_cells]

# Split sinks into compact groups
# Each group is halved across its longer side until it holds no more than
# the limit, so that groups come out even in size.
proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}
proc split_groups {items limit {reach ""}} {
  if {![llength $items]} { return {} }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && ($reach eq "" || $width + $height <= $reach))} {
    return [list $items]
  }
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  concat [split_groups [lrange $items 0 $half-1] $limit $reach] [split_groups [lrange $items $half end] $limit $reach]
}
proc centre_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}
proc leaf_cell {master name items input_net} {
  lassign [centre_of $items] x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set width [um [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu [expr {$::core_bottom + $::row_height * round(($y - $::core_bottom) / $::row_height)}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block "clknet_[string map {clkbuf_ ""} $name]"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::trunk_cells $inst
  return $inst
}

# Size each bank gate for its registers
# A bank gate stands at the centre of its registers and drives them
# directly, so that they pass one cell below the cluster buffer, as the
# registers of a leaf group do. The registers of most bank gates are spread
# along their datapath, so a bank gate whose registers lie farther apart
# than the reach is copied, one copy for each compact group. The copies
# share the enable and the test enable.
set bank_limit 16
set bank_reach 24.0
proc gate_master {count} {
  expr {$count <= 6 ? "ICGx2_ASAP7_75t_L" : ($count <= 12 ? "ICGx3_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L")}
}
proc place_at {inst items} {
  lassign [centre_of $items] x y
  set width [um [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu [expr {$::core_bottom + $::row_height * round(($y - $::core_bottom) / $::row_height)}]]
  $inst setPlacementStatus PLACED
}
set bank_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_unit_gate $inst]} { lappend bank_gates $inst }
}
set copies 0
foreach inst $bank_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [sink_place $iterm] }
  }
  set groups [split_groups $loads $bank_limit $bank_reach]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster [gate_master [llength $group]]] "[$inst getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    place_at $copy $group
    incr index
    incr copies
  }
  $inst swapMaster [[ord::get_db] findMaster [gate_master [llength [lindex $groups 0]]]]
  place_at $inst [lindex $groups 0]
}
puts "cts: [llength $bank_gates] bank gates, $copies copies for spread registers"

# Hang every bank gate and copy on the nearest tap of its domain
set domain_of_net [dict create]
foreach tap $taps {
  dict set domain_of_net [[lindex $tap 2] getName] [lindex $tap 0]
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [is_unit_gate $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set domain [dict get $domain_of_net [[$clock_pin getNet] getName]]
  set x [lindex [sink_place $clock_pin] 0]
  set best ""
  foreach tap $taps {
    if {[lindex $tap 0] ne $domain} continue
    set distance [expr {abs([lindex [sink_place [[lindex $tap 1] findITerm Y]] 0] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $tap 2]
      set best_distance $distance
    }
  }
  if {$best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
}
puts "cts: $moved bank gates moved to the tap of their column"

# Build two levels below each tap
# Registers on a tap go to leaf buffers in groups of at most 16. Leaf
# buffers and bank gates then go to cluster buffers in groups of at most
# 10, which the tap drives.
set leaf_limit 16
set cluster_limit 10
set tap_limit 8
set leaves 0
set clusters 0
foreach tap $taps {
  lassign $tap domain tap_inst tap_net count
  set registers {}
  set drivers {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [sink_place $iterm]
    } else {
      lappend registers [sink_place $iterm]
    }
  }
  set index 0
  foreach group [split_groups $registers $leaf_limit $bank_reach] {
    set master [expr {[llength $group] <= 8 ? "BUFx4_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    set leaf [leaf_cell $master clkbuf_leaf_[string map {clkbuf_trunk_ ""} [$tap_inst getName]]_$index $group $tap_net]
    lappend drivers [sink_place [$leaf findITerm A]]
    incr index
    incr leaves
  }
  set index 0
  set cluster_inputs {}
  foreach group [split_groups $drivers $cluster_limit] {
    set cluster [leaf_cell BUFx12_ASAP7_75t_L clkbuf_cluster_[string map {clkbuf_trunk_ ""} [$tap_inst getName]]_$index $group $tap_net]
    lappend cluster_inputs [sink_place [$cluster findITerm A]]
    incr index
    incr clusters
  }

  # Share a crowded tap among several drivers
  # A tap carries at most eight cluster buffers, so that no tap comes late
  # under its load.
  set spine_net [[$tap_inst findITerm A] getNet]
  set tap_groups [split_groups $cluster_inputs $tap_limit]
  set index 0
  foreach group $tap_groups {
    set master [expr {[llength $group] <= 3 ? "BUFx8_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
    if {$index == 0} {
      $tap_inst swapMaster [[ord::get_db] findMaster $master]
      set net $tap_net
    } else {
      set extra [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$tap_inst getName]_$index"]
      lassign [$tap_inst getLocation] x y
      $extra setLocation $x [expr {$y + round($index * 2 * $row_height * $dbu)}]
      $extra setPlacementStatus PLACED
      [$extra findITerm A] connect $spine_net
      set net [odb::dbNet_create $block "[$tap_net getName]_$index"]
      $net setSigType CLOCK
      [$extra findITerm Y] connect $net
      lappend trunk_cells $extra
    }
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    place_at [expr {$index == 0 ? $tap_inst : $extra}] $group
    incr index
  }
}
puts "cts: $clusters cluster buffers, $leaves leaf buffers"

# Move each spine buffer to the weight of its taps
# A tap is weighed by the cluster buffers that it drives. Columns with many
# registers then hang nearer the spine buffer, which keeps the far end of a
# loaded half spine from coming late.
foreach inst $trunk_cells {
  if {![string match clkbuf_trunk_*_spine* [$inst getName]]} continue
  set sum 0.0
  set weight 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set tap [$iterm getInst]
    set count [expr {[llength [[[$tap findITerm Y] getNet] getITerms]] - 1}]
    set sum [expr {$sum + $count * [lindex [sink_place $iterm] 0]}]
    incr weight $count
  }
  lassign [$inst getLocation] x y
  set width [um [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$sum / $weight - $width / 2.0}]] $y
}

# Even out the arrivals by sizing
# Each leaf driver (leaf buffer or bank gate) and each cluster buffer is
# sized one step up when the registers below it come later than the median
# by more than the tolerance, and one step down when they come earlier.
# Cluster buffers go first, because they move whole groups.
set ladders {
  {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc resize {inst step} {
  set master [[$inst getMaster] getName]
  foreach ladder $::ladders {
    set position [lsearch -exact $ladder $master]
    if {$position < 0} continue
    set next [expr {$position + $step}]
    if {$next < 0 || $next >= [llength $ladder]} { return 0 }
    if {[string match HB* [lindex $ladder $next]] && [llength [loads_of $inst]] > 2} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
    return 1
  }
  return 0
}
proc loads_of {inst} {
  set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  if {$output eq "NULL"} { return {} }
  lmap iterm [[$output getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc register_pins {inst} {
  set pins {}
  foreach iterm [loads_of $inst] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} {
      lappend pins [get_pins [$load getName]/CLK]
    } else {
      lappend pins {*}[register_pins $load]
    }
  }
  return $pins
}
proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set cluster_cells {}
set driver_cells {}
foreach inst [lrange $trunk_cells $trunk_count end] {
  if {[string match clkbuf_cluster_* [$inst getName]]} {
    lappend cluster_cells $inst
  } elseif {![string match clkbuf_trunk_* [$inst getName]]} {
    lappend driver_cells $inst
  }
}
foreach inst $bank_gates { lappend driver_cells $inst }
foreach inst [$block getInsts] {
  if {[string match *_copy* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { lappend driver_cells $inst }
}
set groups [dict create]
foreach inst [concat $cluster_cells $driver_cells] {
  set pins [register_pins $inst]
  if {[llength $pins]} { dict set groups $inst $pins }
}
proc level_means {cells} {
  estimate_parasitics -placement
  set means [dict create]
  foreach inst $cells {
    if {[dict exists $::groups $inst]} { dict set means $inst [mean_of [dict get $::groups $inst]] }
  }
  return $means
}
proc median_of {means} {
  set sorted [lsort -real [dict values $means]]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Delay the taps and clusters that come far too early
# A group that is early by more than a sizing step can close gets a delay
# cell in front of its driver, chosen by how early it is. The delay cells
# drive one pin, and the sizing rounds below tune them with the clusters.
set delay_cells {}
proc insert_delay {inst deficit} {
  set master [expr {$deficit < 35 ? "HB1xp67_ASAP7_75t_L" : ($deficit < 50 ? "HB2xp67_ASAP7_75t_L" : \
    ($deficit < 65 ? "HB3xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"))}]
  set index [llength $::delay_cells]
  set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clkbuf_delay_$index]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set input [$inst findITerm A]
  [$delay findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $::block clknet_delay_$index]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lappend ::delay_cells $delay
  lappend ::trunk_cells $delay
  return $delay
}
set tap_cells {}
foreach inst $trunk_cells {
  if {[string match clkbuf_trunk_*_tap* [$inst getName]]} { lappend tap_cells $inst }
}
foreach inst $tap_cells {
  set pins [register_pins $inst]
  if {[llength $pins]} { dict set groups $inst $pins }
}
set delay_least 15.0
foreach {level cells} [list taps $tap_cells clusters $cluster_cells] {
  set means [level_means $cells]
  set median [median_of $means]
  set added 0
  dict for {inst mean} $means {
    if {$mean < $median - $delay_least} {
      set delay [insert_delay $inst [expr {$median - $mean}]]
      dict set groups $delay [dict get $groups $inst]
      lappend cluster_cells $delay
      incr added
    }
  }
  puts [format "cts: %s median %.1f ps, %d delay cells added" $level $median $added]
}

# Size towards the median
# The leaf drivers that stay early after the cluster rounds get delay cells
# of their own before their last rounds.
set tolerance 6.0
foreach {level cells} [list clusters $cluster_cells clusters $cluster_cells clusters $cluster_cells \
                         leaves $driver_cells leaves $driver_cells delays {} leaves $driver_cells] {
  if {$level eq "delays"} {
    set means [level_means $driver_cells]
    set median [median_of $means]
    set added 0
    dict for {inst mean} $means {
      if {$mean < $median - $delay_least && [$inst findITerm A] ne "NULL"} {
        set delay [insert_delay $inst [expr {$median - $mean}]]
        dict set groups $delay [dict get $groups $inst]
        lappend driver_cells $delay
        incr added
      }
    }
    puts [format "cts: leaves median %.1f ps, %d delay cells added" $median $added]
    continue
  }
  set means [level_means $cells]
  set sorted [lsort -real [dict values $means]]
  set median [median_of $means]
  set up 0
  set down 0
  dict for {inst mean} $means {
    if {$mean > $median + $tolerance} {
      incr up [resize $inst 1]
    } elseif {$mean < $median - $tolerance} {
      incr down [resize $inst -1]
    }
  }
  puts [format "cts: %s median %.1f ps, spread %.1f to %.1f ps, %d sized up, %d down" $level $median \
    [lindex $sorted 0] [lindex $sorted end] $up $down]
}

# Keep the leaf drivers' slew in hand
# Sizing towards the median takes early bank gates down to ICGx1, and one
# with 7 registers reached 65 ps of clock slew at TT after routing, against
# sign-off's 60 ps. It read 117 ps at SS here. A leaf driver whose worst
# register clock slew at SS exceeds 80 ps on the placement estimate is
# sized up until it does not.
set slew_limit 80.0
proc worst_clock_slew {inst} {
  set worst 0.0
  foreach iterm [loads_of $inst] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
estimate_parasitics -placement
set slew_sized 0
foreach inst $driver_cells {
  while {[worst_clock_slew $inst] > $slew_limit} {
    if {![resize $inst 1]} {
      puts [format "cts: %s keeps %.1f ps of clock slew at its largest size" [$inst getName] [worst_clock_slew $inst]]
      break
    }
    incr slew_sized
    estimate_parasitics -placement
  }
}
puts "cts: $slew_sized size steps for clock slew"
delete_clock -all
foreach inst $trunk_cells { $inst setDoNotTouch 1 }
detailed_placement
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
  # A spine, or a net that reaches no nearer than the reach, feeds the macro
  # through a small tap buffer at its pin nearest the macro, so the macro's
  # wire loads the tap and not the balanced tree net. The walk ends at the
  # spines:
  # macro taps at the centre of the trunk drew their wires across half the
  # strip and put 3.4% of drop on VDD there.
  set feed [clock_feed $register]
  set best ""
  set best_tap ""
  set level 0
  while {$feed ne "" && $feed ne "NULL"} {
    set driver [driver_of $feed]
    if {$driver eq ""} break
    if {[regexp {^clkbuf_trunk_(feed_|.*_centre$|.*_gate$)} [$driver getName]] || [is_unit_gate $driver]} break
    set reach ""
    foreach iterm [$feed getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      if {$reach eq "" || $distance < $reach} {
        set reach $distance
        set tap_x $x
        set tap_y $y
      }
    }
    set tap ""
    if {$reach > $feed_reach || [string match clkbuf_trunk_*_spine* [$driver getName]]} {
      set tap [odb::dbInst_create $block $tap_master "clkbuf_macro_tap_${index}_$level"]
      set tap_net [odb::dbNet_create $block "clknet_macro_tap_${index}_$level"]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $feed
      [$tap findITerm Y] connect $tap_net
      $tap setLocation $tap_x $tap_y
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
estimate_parasitics -placement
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
