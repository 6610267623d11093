# chebec_cbf floorplan

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Find the macros by cell and unit
proc index_key {name} {
  regsub -all {[^0-9]+} $name " " digits
  set key {}
  foreach number $digits { lappend key [format %06d $number] }
  return "$key $name"
}
proc macros_of {cell {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
      lappend found [list [index_key [$inst getName]] $inst]
    }
  }
  lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}
proc expect_count {what list count} {
  if {[llength $list] != $count} {
    error "floorplan: expected $count $what, found [llength $list]"
  }
}
set channel_macros [macros_of fakeram_256x128]
set report_macros [macros_of fakeram7_256x256]
set exponent_macro [macros_of fakeram7_256x32 *u_chanbuf*]
set delta_macro [macros_of fakeram7_256x32 *u_packer*]
if {![llength $delta_macro]} {
  set delta_macro [macros_of fakeram7_256x32 *u_streamer*]
}
expect_count "channel buffer macros" $channel_macros 12
expect_count "report buffer macros" $report_macros 4
expect_count "exponent macros" $exponent_macro 1
expect_count "delta macros" $delta_macro 1

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the target utilization
# Taps count into the utilization, so the core is sized twice: once without
# them and once with the taps that the first core would take.
set utilization 0.63
set aspect 4.0
set row_height 0.27
set site_width 0.054
set tap_distance 25
set tap_area [expr {0.108 * $row_height}]
set tap_area_total 0.0

set margin 1.08
foreach pass {1 2} {
  set core_area [expr {($cell_area + $macro_area + $tap_area_total) / $utilization}]
  set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($aspect * $core_height / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set tap_area_total [expr {$rows * ($core_width / (2.0 * $tap_distance) + 2) * $tap_area}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_area_total]
puts [format "floorplan: 63%% of this netlist asks for a core of %.3f x %.3f um" $core_width $core_height]

# Keep the outline frozen at RTL freeze
# The frozen scan netlist (12,859.6 um2 of cells, 28,728.0 um2 of macros and
# about 171 um2 of taps) gave this core at 63%. The outline no longer follows
# the netlist, so the block's LEF stays fixed for the chip.
set rows 477
set sites 9540
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set frozen_utilization [expr {($cell_area + $macro_area + $tap_area_total) / ($core_width * $core_height)}]
puts [format "floorplan: frozen core %.3f x %.3f um, %d rows of %d sites, %.1f%% of it asked for now" $core_width $core_height $rows $sites [expr {100 * $frozen_utilization}]]
if {$frozen_utilization > 0.70} {
  error [format "floorplan: the netlist needs %.1f%% of the frozen core, over the 70%% that leaves room for the tree and repair" [expr {100 * $frozen_utilization}]]
}

# Pick the south margin that puts the macros flush on the M4 grid
# Macro pins are on M4, so a macro's origin must stay on the M4 track pitch
# (0.048 um) while the rows keep the 0.27 um grid. Only the south margin
# moves, by whole rows, so the core keeps its size.
set macro_height [expr {[[[lindex $channel_macros 0] getMaster] getHeight] / double($dbu)}]
set south_margin ""
for {set extra 0} {$extra < 8} {incr extra} {
  set bottom [expr {$margin + $extra * $row_height}]
  set units [expr {($bottom + $core_height - $macro_height) / 0.048}]
  if {abs($units - round($units)) < 1e-6} { set south_margin $bottom; break }
}
if {$south_margin eq ""} { error "floorplan: no south margin puts the macros on the M4 grid" }

# Make the die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$south_margin + $core_height + $margin}]] \
  -core_area [list $margin $south_margin [expr {$margin + $core_width}] [expr {$south_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_wires
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $south_margin
set core_top [expr {$south_margin + $core_height}]

# Lay out the north macro row from west to east
# Macro pins sit on the west edge in R0, so each pair is mirrored (MY, R0)
# with the pins facing a shared channel. The two small macros keep R0 with
# their pins facing west across a channel of their own.
set channel_pin_gap 10.0
set report_pin_gap 12.0
set small_pin_gap 10.0
set row_halo 2.0
set min_row_width 14.0
# Widths are rounded up to whole sites, and back-to-back macros keep a small
# joint, because place_macro moves each macro onto the track grid.
set joint 0.216
proc width_of {inst} { expr {ceil([um [[$inst getMaster] getWidth]] / $::site_width) * $::site_width} }
proc height_of {inst} { um [[$inst getMaster] getHeight] }
set channel_span [expr {6 * (2 * [width_of [lindex $channel_macros 0]] + $channel_pin_gap + $joint)}]
set report_span [expr {2 * (2 * [width_of [lindex $report_macros 0]] + $report_pin_gap + $joint)}]
set small_span [expr {2 * ($small_pin_gap + [width_of $exponent_macro])}]
set spare [expr {$core_width - $channel_span - $report_span - $small_span}]
if {$spare < 0} {
  error [format "floorplan: macro row needs %.1f um more than the core width" [expr {-$spare}]]
}

# Share the spare length between west margin, middle pocket and east margin
# A margin narrower than a tapped row would only leave short rows, so small
# spares go to the pocket between the two buffers.
if {$spare >= 3 * ($min_row_width + 2 * $row_halo)} {
  set west_margin [expr {$spare / 3.0}]
  set east_margin [expr {$spare / 3.0}]
} else {
  set west_margin 0.0
  set east_margin 0.0
}
set pocket_gap [expr {$spare - $west_margin - $east_margin}]

proc snap {x} { expr {round($x / $::site_width) * $::site_width} }
set macro_places {}
proc place_north {inst x orient} {
  set y [expr {$::core_top - [height_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list [snap $x] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend ::macro_places [list $inst $x]
}

set x [expr {$core_left + $west_margin}]
foreach {west east} $channel_macros {
  place_north $west $x MY
  set x [expr {$x + [width_of $west] + $channel_pin_gap}]
  place_north $east $x R0
  set x [expr {$x + [width_of $east] + $joint}]
}
set channel_end $x
set x [expr {$x + $small_pin_gap}]
place_north $exponent_macro $x R0
set x [expr {$x + [width_of $exponent_macro] + $pocket_gap}]
set report_start $x
foreach {west east} $report_macros {
  place_north $west $x MY
  set x [expr {$x + [width_of $west] + $report_pin_gap}]
  place_north $east $x R0
  set x [expr {$x + [width_of $east] + $joint}]
}
set x [expr {$x + $small_pin_gap}]
place_north $delta_macro $x R0
set report_end [expr {$x + [width_of $delta_macro]}]

# Report the macro row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}

# Keep rows out of the band beside the small macros
# M8 straps run over the macro row above the small macros, and a row under
# an M8 strap of the other net could not reach M9, so no row reaches into
# that band. Gaps narrower than a tapped row lose their rows altogether.
set edges [list [list $core_left $core_left -1e9]]
set band_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
}
lappend edges [list $core_right $core_right -1e9]
set edges [lsort -real -index 0 $edges]
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 2 }]] - $row_halo}]
set top_row [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} [$block getRows]] 0]
set top_orient [$top_row getOrient]
set row_site [$top_row getSite]
foreach row_object [$block getRows] {
  if {[um [[$row_object getBBox] yMax]] > $band_bottom + 0.001} { odb::dbRow_destroy $row_object }
}
set keepouts 0
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  lassign [lindex $edges $i] - left_end left_bottom
  lassign [lindex $edges [expr {$i + 1}]] right_start - right_bottom
  set gap [expr {$right_start - $left_end}]
  if {$gap < 0.1} continue
  if {$gap < $min_row_width + 2 * $row_halo} {
    set bottom [expr {max($left_bottom, $right_bottom) - $row_halo}]
  } else {
    set bottom $band_bottom
  }
  odb::dbBlockage_create $block [dbu $left_end] [dbu $bottom] [dbu $right_start] [dbu $core_top]
  incr keepouts
  puts [format "floorplan: keep-out x %.3f to %.3f, y %.3f to %.3f" $left_end $right_start $bottom $core_top]
}

# Cut the rows, drop short pieces and place taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_row_width

# Mark the core's top edge with one blocked row
# A DEF gives the core only by its rows, and sign-off measures the core and
# its utilization from them. One short row at the top of the pocket between
# the buffers, under its blockage and under the pocket's M9 pair, keeps that
# extent without room for cells.
set marker_left [snap [expr {[um [[$exponent_macro getBBox] xMax]] + $row_halo + 0.5}]]
set marker_sites [expr {int(floor(($report_start - $row_halo - 0.5 - $marker_left) / $site_width))}]
if {$marker_sites < 1} { error "floorplan: no room for the top row in the pocket" }
odb::dbRow_create $block ROW_CORE_TOP $row_site [dbu $marker_left] [dbu [expr {$core_top - $row_height}]] \
  $top_orient HORIZONTAL $marker_sites [dbu $site_width]

# Place the pins where the released abstract has them
# The pins were first placed by side, four tracks apart: the channel port
# centred over the channel buffer, the report port under the streamer at the
# east end of the strip, and clock, reset and scan on the west edge. Their
# locations are frozen since then, so the chip level and the abutting
# channel estimator keep their routes when the netlist changes.
set strip_top [expr {$core_top - [height_of [lindex $channel_macros 0]]}]
source $::env(FLOW_DIR)/pins.tcl

# Swap the flops for scan flops
source $::env(FLOW_DIR)/scan.tcl
swap_scan_flops

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Thin out the cells under the strap pairs
# Every rail under an M9 strap climbs to it through a via stack, which takes
# horizontal M4 and M6 tracks once a row along the whole strip. Global
# routes overflowed by one or two tracks only at those columns, so the strip
# under each pair and 0.6 um either side takes fewer cells. With the spare
# groups, 1.5 um either side left 2 congested edges against 12, but the
# registers were clocked 40 to 48 ps later and hold repair took 1,540 more
# buffers.
set strap_reach 0.6
set strap_density 40.0
set strap_edges {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend strap_edges [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
}
set strap_edges [lsort -real -index 0 $strap_edges]
set columns {}
set column_left {}
set column_right {}
foreach edge $strap_edges {
  lassign $edge left right
  if {$column_left ne "" && $left - $column_right <= $strap_spacing + 0.01} {
    set column_right [expr {max($column_right, $right)}]
    continue
  }
  if {$column_left ne ""} { lappend columns [list $column_left $column_right] }
  set column_left $left
  set column_right $right
}
lappend columns [list $column_left $column_right]
foreach column $columns {
  lassign $column left right
  set left [expr {max($left - $strap_reach, $core_left)}]
  set right [expr {min($right + $strap_reach, $core_right)}]
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $core_bottom] [dbu $right] [dbu $strip_top]]
  $blockage setMaxDensity $strap_density
}
puts [format "floorplan: %d strap columns held to %.0f%% cell density in the strip" [llength $columns] $strap_density]

# Record the outline for the later stages and the check
set outline [open $build_dir/floorplan.txt w]
puts $outline [format "core %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $outline [format "channel_buffer %.3f %.3f" [expr {$core_left + $west_margin}] $channel_end]
puts $outline [format "report_buffer %.3f %.3f" $report_start $report_end]
puts $outline [format "strip_top %.3f" $strip_top]
puts $outline [format "band_bottom %.3f" $band_bottom]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area + $tap_area_total) / ($core_width * $core_height)}]]
close $outline

save_stage 2_floorplan
