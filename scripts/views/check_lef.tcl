# chebec_cbf abstract check

source [file dirname [info script]]/libraries.tcl
set failures 0

proc fail {message} {
  puts "FAIL lef: $message"
  incr ::failures
}

proc boxes_of {shapes} {
  lmap box $shapes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}

# Read the routed layout
read_views_lefs
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "read $::env(VIEWS_DEF): [llength [$block getBTerms]] ports"

# Read the abstract in the same session
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster chebec_cbf]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro chebec_cbf in $::env(VIEWS_LEF)"
  exit 1
}
puts "read $::env(VIEWS_LEF)"

# Compare the outline
if {[$master getWidth] != [lindex $die_box 2] - [lindex $die_box 0] || [$master getHeight] != [lindex $die_box 3] - [lindex $die_box 1]} {
  fail "size [$master getWidth] x [$master getHeight], layout die $die_box"
}

# Compare every pin with the port of the layout
# Signal pins keep their layer and rectangle, and lie on the edge that the
# floorplan gives their port group. Supply pins keep every M9 strap.
set width [$master getWidth]
set height [$master getHeight]
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no pin $name"
    continue
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] { lappend layout_shapes {*}[boxes_of [$bpin getBoxes]] }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] { lappend abstract_shapes {*}[boxes_of [$mpin getGeometry]] }
  if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
    fail "pin $name has [llength $abstract_shapes] shapes unlike the layout's [llength $layout_shapes], first [lindex $abstract_shapes 0]"
    continue
  }
  if {$name in {VDD VSS}} {
    if {[$mterm getSigType] ne [expr {$name eq "VDD" ? "POWER" : "GROUND"}]} { fail "pin $name is [$mterm getSigType]" }
    if {[lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]] ne "M9"} { fail "pin $name not on M9 alone" }
    continue
  }
  lassign [lindex $abstract_shapes 0] layer x_min y_min x_max y_max
  lappend signal_layers $layer
  if {[string match ch_* $name]} {
    set edge north
    set on_edge [expr {$y_max == $height}]
  } elseif {[string match rpt_* $name]} {
    set edge south
    set on_edge [expr {$y_min == 0}]
  } else {
    set edge west
    set on_edge [expr {$x_min == 0}]
  }
  if {!$on_edge} { fail "pin $name is not on the $edge edge" }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} { fail "pin $name on $layer, outside the signal layers" }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "[llength [$master getMTerms]] pins for the layout's [llength [$block getBTerms]] ports"
}

# Check the obstructions
# A strap may be covered by several grown shapes, so the pieces that span
# its width are joined along its length.
proc covered {rect obstructions} {
  lassign $rect x_min y_min x_max y_max
  set along [expr {$x_max - $x_min >= $y_max - $y_min ? "x" : "y"}]
  set pieces {}
  foreach box $obstructions {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$along eq "x" && $box_y_min <= $y_min && $box_y_max >= $y_max && $box_x_max > $x_min && $box_x_min < $x_max} {
      lappend pieces [list $box_x_min $box_x_max]
    } elseif {$along eq "y" && $box_x_min <= $x_min && $box_x_max >= $x_max && $box_y_max > $y_min && $box_y_min < $y_max} {
      lappend pieces [list $box_y_min $box_y_max]
    }
  }
  set reach [expr {$along eq "x" ? $x_min : $y_min}]
  set end [expr {$along eq "x" ? $x_max : $y_max}]
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece low high
    if {$low > $reach} break
    set reach [expr {max($reach, $high)}]
  }
  expr {$reach >= $end}
}

# M1 to M7 must be closed over the die and M8 over every strap of the grid.
set closed {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer] || [list 0 0 $width $height] ni [dict get $obstructions $layer]} {
    fail "$layer is not closed over the die"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} { fail "obstruction on $layer" }
}
set straps 0
set m8 [expr {[dict exists $obstructions M8] ? [dict get $obstructions M8] : {}}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      incr straps
      if {![covered [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $m8]} {
        fail "M8 shape of $net at ([$wire xMin] [$wire yMin]) ([$wire xMax] [$wire yMax]) has no obstruction"
        break
      }
    }
  }
}
if {!$straps} { fail "the layout has no M8 shape to compare" }

if {$failures} {
  puts "FAIL lef: $failures checks"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "PASS lef: %.3f x %.3f um, %d pins as in the layout (signal on %s by floorplan edge, VDD and VSS on M9), M1 to M7 closed, %d M8 shapes covered" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength [$master getMTerms]] \
  [join [lsort -unique $signal_layers] ,] $straps]
