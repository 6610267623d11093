# chebec_cbf constraints of one mode and corner with plain port budgets

source [file dirname [info script]]/libraries.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
set source_sdc $::env(VIEWS_SOURCE_SDC)
set out_file $::env(VIEWS_OUT)

# Load the routed layout at this corner with sign-off's parasitics
read_views_lefs
read_views_liberty $tag
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)
puts "loaded $::env(VIEWS_DEF) at $tag with $::env(VIEWS_SPEF)"

# Read the project's constraints with the clock tree propagated
set ::clock_tree_built 1
read_sdc $source_sdc
puts "read $source_sdc"

# Write them back as the timer holds them
set raw_file $out_file.raw
write_sdc -digits 6 $raw_file
set channel [open $raw_file]
set lines [split [read $channel] \n]
close $channel

# Find the reference register and its clock arrival
# A -max budget counts from the late arrival at the register and a -min
# budget from the early one, as the timer does with -reference_pin.
set references {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $pin $clock
  }
}
if {[dict size $references] != 1} {
  puts "FAIL sdc: [dict size $references] reference registers, not one"
  exit 1
}
set reference [lindex [dict keys $references] 0]
set clock [dict get $references $reference]
if {![info exists ::env(VIEWS_MAIN_REFERENCE)]} {
  sta::with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "FAIL sdc: no rising arrival of $clock at $reference"
    exit 1
  }
  set channel [open $::env(VIEWS_REFERENCE_OUT) w]
  puts $channel [list $reference $early $late]
  close $channel
} else {

  # Take the functional mode's register and arrival in the other modes
  # Sign-off counts the shift mode's budgets from the register that the
  # functional mode chose, on the same clock tree.
  set channel [open $::env(VIEWS_MAIN_REFERENCE)]
  set own_reference $reference
  lassign [string trim [read $channel]] reference early late
  close $channel
  puts "reference of the functional mode: $reference (this mode's own: $own_reference)"
}
puts [format "reference %s: early %.3f, late %.3f ps" $reference $early $late]

# Replace each referenced budget by a plain delay
# An input arrives that much after the reference's clock, and an output is
# captured that much before it, so the arrival is added to inputs and taken
# from outputs.
set output_lines {}
set budgets 0
foreach line $lines {
  if {[string match "current_design *" $line]} continue
  if {[regexp {^(set_(input|output)_delay) ([-0-9.e]+) (.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> command direction value middle rest]} {
    set sides {}
    if {[string match "* -max*" " $middle"]} { lappend sides max }
    if {[string match "* -min*" " $middle"]} { lappend sides min }
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set plain [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set options [regsub -all { -(max|min)} $middle ""]
      if {![string match "*-add_delay*" $options]} { append options " -add_delay" }
      lappend output_lines [format "%s %.3f %s -%s %s" $command $plain $options $side $rest]
      incr budgets
    }
    continue
  }
  lappend output_lines $line
}
if {[llength [lsearch -all $output_lines "*reference_pin*"]] || [llength [lsearch -all $output_lines "*source *"]]} {
  puts "FAIL sdc: a reference pin or a source line is left"
  exit 1
}

# Write the view with a note on its numbers
set channel [open $out_file w]
puts $channel "# chebec_cbf $mode mode at $tag"
puts $channel "#"
puts $channel "# Written by scripts/views/constraints.tcl from [file tail $source_sdc] on the routed"
puts $channel "# layout, with sign-off's $tag parasitics and clocks propagated. The project's"
puts $channel "# constraints count every port budget from the clock arrival at the register"
puts $channel "# that the functional mode finds nearest the mean arrival. Here each budget"
puts $channel "# is a plain delay from the clock edge at core_clk. That register's late"
puts $channel "# arrival is added to a -max input budget and its early arrival to a -min"
puts $channel "# one, and on outputs they are taken off. In this mode and corner they are:"
puts $channel [format "# %s: early %.3f ps, late %.3f ps" $reference $early $late]
puts $channel "# The numbers hold at $tag only, because the clock arrival differs by corner."
puts $channel ""
puts $channel [join $output_lines \n]
close $channel
file delete $raw_file
puts "wrote $out_file: $budgets port budgets made plain"
