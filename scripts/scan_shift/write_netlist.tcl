# Scan shift netlist and chain lengths

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "FAIL: no design in $::env(CHECK_DB)"; exit 1 }

# Follow a net to the scan inputs and scan outputs that it feeds
# Buffers and inverters that repair put on a chain are looked through, and
# each inverter is counted, because the expected data depends on it.
proc next_hops {net inversions} {
  set found {}
  set queue [list [list $net $inversions]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set step [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out
set chains [open $out_dir/chains.txt w]
set on_chains 0
set failures 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: scan_in\[$chain\] is not connected"
    incr failures
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set end ""
  while {$length <= 20000} {
    set hops [next_hops $net $inversions]
    set scan_hops [lsearch -all -inline -index 0 $hops flop]
    set port_hops [lsearch -all -inline -index 0 $hops port]
    if {[llength $scan_hops] == 1 && ![llength $port_hops]} {
      lassign [lindex $scan_hops 0] - inst inversions
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
      continue
    }
    if {![llength $scan_hops] && [llength $port_hops] == 1} {
      lassign [lindex $port_hops 0] - end inversions
    }
    break
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL: chain $chain breaks after $length flops (reaches '$end')"
    incr failures
    continue
  }
  puts "chain $chain: $length flops, $inversions inverters outside the flops"
  puts $chains "$chain $length $inversions"
  incr on_chains $length
}
close $chains

# Check that every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan flops: $scan_flops, on chains: $on_chains"
if {$scan_flops != $on_chains} {
  puts "FAIL: [expr {$scan_flops - $on_chains}] scan flops are on no chain"
  incr failures
}

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/chebec_cbf.v
puts "wrote $out_dir/chebec_cbf.v"
if {$failures} { exit 1 }
