# SLVT share of the standard cells

set limit 32.0
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "SLVT FAIL: no database (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "SLVT FAIL: no design in $::env(CHECK_DB)"; exit 1 }

# Count cells by threshold flavour
# Fill, tap and decap cells and the macros are left out, as the limit counts
# only cells that carry logic or clock.
set counts [dict create L 0 SL 0 R 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name - flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts "database: $::env(CHECK_DB)"
puts [format "cells %d: LVT %d, SLVT %d, RVT %d" $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R]]

# Judge the share
if {[llength $unknown]} {
  puts "SLVT FAIL: [llength $unknown] cells of no known flavour ([lsort -unique $unknown])"
  exit 1
}
if {$cells == 0} { puts "SLVT FAIL: no standard cells"; exit 1 }
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "SLVT FAIL: %.2f%% of cells are SLVT (at most %.0f%%)" $share $limit]
  exit 1
}
puts [format "SLVT PASS: %.2f%% of cells are SLVT (at most %.0f%%)" $share $limit]
