# chebec_cbf metal-only ECO

source $::env(FLOW_DIR)/setup.tcl
set eco_dir $::env(ECO_BUILD)
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wires
set_routing_reserve
set block [ord::get_db_block]

# Count the base cells
# The change may only rewire spares, so the cell list must come out the same.
proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set base_cells [cell_list]

# Read the edits
set handle [open $::env(ECO_EDITS)]
set edits {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend edits [split $line \t]
}
close $handle
puts "eco: [llength $edits] edits"

# Find a netlist name in the database
# An escaped Verilog name loses its backslash there, and its brackets are
# escaped instead.
proc db_name {name} {
  if {[string index $name 0] ne "\\"} { return $name }
  return [string map {\[ \\[ \] \\]} [string range $name 1 end]]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  free $inst
  return $inst
}

# Free the spares and their tie nets for the edits
# They are dont_touch against repair, and get the flag back afterwards.
set freed {}
proc free {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::freed $object
  }
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# Start the incremental global route
# The global router then routes only the nets that the edits touch and
# leaves every other guide as it was.
global_route -start_incremental

# Apply the edits
# Each connection first leaves its old net, which for a spare input is the
# group's tie net. Both the old and the new net lose their wires.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    free $net
    dict set ::touched [$net getName] $net
  }
}
foreach edit $edits {
  lassign $edit kind first second third
  switch -- $kind {
    new_net {
      if {[$block findNet [db_name $first]] ne "NULL"} { error "eco: net $first exists already" }
      touch [odb::dbNet_create $block [db_name $first]]
    }
    disconnect {
      set inst [find_inst $first]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} { error "eco: no pin $first/$second" }
      touch [$iterm getNet]
      $iterm disconnect
    }
    connect {
      set inst [find_inst $first]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} { error "eco: no pin $first/$second" }
      set net [find_net $third]
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      touch $net
      $iterm connect $net
    }
    default { error "eco: unknown edit '$kind'" }
  }
}
foreach object $freed {
  $object setDoNotTouch 1
}
puts "eco: [dict size $touched] nets touched"

# Remove the wires of the touched nets
set wire_length 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %.1f um of old wire removed" [expr {$wire_length / double([$block getDbUnitsPerMicron])}]]
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt

# Route the touched nets in detail
# Antennas are not cured here, because a cure may add cells and ASAP7 has
# no antenna rule to meet.
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -skip_antennas -verbose 0

# Check that no base cell changed
set eco_cells [cell_list]
if {$eco_cells ne $base_cells} {
  set added 0
  foreach cell $eco_cells {
    if {[lsearch -exact -sorted -index 0 $base_cells [lindex $cell 0]] < 0} { incr added }
  }
  error "eco: the cell list changed ($added cells new, [llength $base_cells] before, [llength $eco_cells] after)"
}
puts "eco: [llength $eco_cells] cells, none added, removed, moved or resized"

# Save the database, the netlist and the DEF
write_db $eco_dir/flow/6_final.odb
write_def $eco_dir/flow/6_final.def
write_verilog $eco_dir/flow/6_final.v
puts "eco: saved"
