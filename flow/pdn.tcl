# chebec_cbf power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the strap pairs that the macro row asks for
# Rails in a pin channel or in the pocket beside a small macro are boxed in
# by macros, and M1, M2 and M8 all run east-west, so only an M9 pair placed
# over that gap reaches them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [list [expr {[[$block getCoreArea] xMin] / double($dbu)}] [expr {[[$block getCoreArea] xMax] / double($dbu)}]] core_left core_right
set row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [[$inst getMaster] getName] [$inst getOrient]]
}
set row [lsort -real -index 0 $row]
set centres {}
for {set i 0} {$i < [llength $row]} {incr i} {
  lassign [lindex $row $i] left right cell orient
  set next [expr {$i + 1 < [llength $row] ? [lindex $row [expr {$i + 1}] 0] : $core_right}]
  set previous [expr {$i > 0 ? [lindex $row [expr {$i - 1}] 1] : $core_left}]

  # Centre a pair on each pin channel, west of every R0 macro
  if {$orient eq "R0" && $left - $previous > 1.0} {
    lappend centres [expr {($previous + $left) / 2.0}]
  }

  # Centre a pair on the pocket east of each small macro
  if {$cell eq "fakeram7_256x32" && $next - $right > 1.0} {
    lappend centres [expr {($right + $next) / 2.0}]
  }
}

# Fill the rest so that pairs stand at most 30 um apart
# The strip's rails reach M9 only where a pair crosses them, and with pairs
# 60 um apart the static drop on the thin M1 and M2 rails read 4.1%.
# Keep the M9 straps narrow
# Every rail under a strap climbs to M9 through a via stack whose M6 landing
# is as wide as the strap, and each one blocks a horizontal M6 track. With
# 1.6 um straps, nine tenths of the global router's overflow stood within
# 3 um of a pair. The straps are the block's supply pins and feed the drop
# analysis along their whole length, so their width adds no drop of its own.
set strap_width 0.6
set strap_spacing 1.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set largest_gap 30.0
set centres [lsort -real $centres]
set anchors $centres
if {[lindex $anchors 0] - $core_left > $largest_gap / 2} {
  set anchors [linsert $anchors 0 [expr {$core_left + $pair_width}]]
}
if {$core_right - [lindex $anchors end] > $largest_gap / 2} {
  lappend anchors [expr {$core_right - $pair_width}]
}
set pairs {}
foreach a [lrange $anchors 0 end-1] b [lrange $anchors 1 end] {
  lappend pairs $a
  set extra [expr {int(ceil(($b - $a) / $largest_gap)) - 1}]
  for {set k 1} {$k <= $extra} {incr k} {
    lappend pairs [expr {$a + $k * ($b - $a) / ($extra + 1)}]
  }
}
lappend pairs [lindex $anchors end]
puts "pdn: M9 pairs at [join [lmap x $pairs {format %.2f $x}] {, }] um"

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Keep M8 clear of the rows
# Rails reach M9 by via stacks through M8, so an M8 strap of the other net
# over a row would cut its rails off. The straps run in the band over the
# macro row between the highest row of the strip and pockets and the single
# top row that marks the core's extent, and the macro grids meet them there.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set rows_top 0
foreach row_object [$block getRows] {
  set top [expr {[[$row_object getBBox] yMax] / double($dbu)}]
  if {$top < $core_top - 0.001} { set rows_top [expr {max($rows_top, $top)}] }
}
set clearance 3.0
set m8_pitch 10.8
# An add_pdn_stripe offset places the centre of the first strap, not its edge.
set m8_width 1.6
set m8_spacing 1.6
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set m8_offset [expr {$rows_top + $clearance + $m8_width / 2.0 - $core_bottom}]
set m8_room [expr {$core_top - 0.27 - $clearance - $rows_top - $clearance}]
set m8_count [expr {int(floor(($m8_room - $m8_pair) / $m8_pitch)) + 1}]
if {$m8_count < 1} { error "pdn: no room for M8 straps above the rows" }
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [format %.3f $m8_offset] -number_of_straps $m8_count

# Place the M9 pairs
# Offset the first strap's centre by half a pair less half a strap, so that
# the pair stands centred and a pin-channel pair keeps both straps over the
# rails, which begin a halo's width east of the macro. With the edge taken
# for the centre, the west strap overhung the rail ends by 0.1 um and lost
# its via stacks on two rails in three there.
foreach centre $pairs {
  set offset [expr {$centre - $core_left - $pair_width / 2.0 + $strap_width / 2.0}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$core_right - $core_left}] -offset [format %.3f $offset] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}

# Space the stacked cuts for the V6 and V8 rules
# M6 and M7 shapes may be at most 0.64 um wide, so the stacks under the
# straps keep to four cuts across.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply pins from M8
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# Keep the macro stacks to two cuts along the M8 strap
# Over a macro, M6 is the only horizontal signal layer. With four cuts the
# M6 landing of each stack took about 0.3 um of M6 height every 4.32 um
# under every M8 strap, and global routing left edges there with one free
# track. Each macro draws at most 1.8 mW, so the second pair of cuts is
# worth well under a millivolt.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

pdngen
