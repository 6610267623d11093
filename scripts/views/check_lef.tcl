# chebec_cbf abstract check

source [file dirname [info script]]/libraries.tcl
set lef $::env(VIEWS_LEF)
lassign $::env(VIEWS_DIE) die_width die_height
set pin_count $::env(VIEWS_PINS)
set failures 0

proc fail {message} {
  puts "FAIL lef: $message"
  incr ::failures
}

# Read the abstract in a fresh session
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster chebec_cbf]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro chebec_cbf in $lef"
  exit 1
}

# Compare size and pins with the final layout
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
  fail "size $width x $height um, layout $die_width x $die_height um"
}
set mterms [$master getMTerms]
if {[llength $mterms] != $pin_count} {
  fail "[llength $mterms] pins, layout $pin_count"
}

# Check the pin layers
set signal_layers {}
set supply_pins 0
foreach mterm $mterms {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} { fail "pin [$mterm getName] has no shape" }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    if {$layers ne "M9"} { fail "supply pin [$mterm getName] on $layers, not M9" }
  } else {
    lappend signal_layers {*}$layers
  }
}
set signal_layers [lsort -unique $signal_layers]
foreach layer $signal_layers {
  if {$layer ni {M4 M5 M6 M7}} { fail "signal pins on $layer" }
}
if {$supply_pins != 2} { fail "$supply_pins supply pins, not VDD and VSS" }

if {$failures} { exit 1 }
puts [format "PASS lef: %.3f x %.3f um, %d pins (signal on %s, supply on M9)" \
  $width $height [llength $mterms] [join $signal_layers ,]]
