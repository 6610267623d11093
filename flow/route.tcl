# chebec_cbf routing

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1

# Read the constraints with more hold margin at the SRAMs
# Sign-off read the hold of SRAM write-data inputs up to 14.5 ps worse than
# this stage, where a late SRAM clock meets early registers and the repair
# has strung delay cells on a slow edge. The repairs on the global routes
# see 8 ps more hold uncertainty at the SRAM clock pins than the constraints
# give, and the repair on the extracted routes 22 ps more. The full margin
# on the global routes took 832 hold buffers into the strip there and cost
# 19 ps of setup elsewhere.
proc read_constraints {uncertainty} {
  read_sdc $::env(FLOW_SDC)
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
  }
  set_clock_uncertainty -hold $uncertainty $pins
}
read_constraints 16
set_wires

# Route globally and repair on the routes
file mkdir $build_dir/reports
set_routing_reserve

global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Pick the mean clock arrival again on routed estimates
read_constraints 16
estimate_parasitics -global_routing

# Keep the first global route for every net that the repairs leave alone
# A fresh global route after a few hundred repaired cells moved the count
# of congested edges by tens, so only the nets that the repairs touch are
# routed again.
global_route -start_incremental

# Mend only the failing paths on the global routes
# A full pass here resized some 4,500 cells for a handful of failing
# endpoints and moved about 900 off the sagging rails towards the strap
# columns, which nearly doubled the congested gcells under the straps.
repair_timing -setup -few_cells -skip_cell_moves

# Mend only real hold misses on the global routes
# A positive aim also pads every end that meets hold narrowly: at 10 ps it
# added some 1,600 buffers, most of them on scan hops, into the congested
# strip, and at 5 ps still 1,100. The margin that covers the flow's
# optimism against sign-off is added on the extracted routes after detailed
# routing.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin -1
detailed_placement
check_placement -verbose
file delete $build_dir/reports/5_route_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# Stop on any overflow left by global routing
set report [open $build_dir/reports/5_route_congestion.rpt]
set overflow [regexp -all -line {^violation type:} [read $report]]
close $report
# A figure listed under route-overflow in signoff/pending is the most that
# may stand while the item is open.
set listed -1
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "route-overflow"} { set listed [lindex $line 1] }
  }
  close $handle
}
if {$overflow > 0 && ($listed < 0 || $overflow > $listed)} {
  error "route: global routing left $overflow congested gcell edges, see reports/5_route_congestion.rpt"
}
if {$overflow > 0} {
  puts "route: global routing left $overflow congested gcell edges, within the $listed listed in signoff/pending"
} else {
  puts "route: global routing left no congested gcell edge"
}

# Keep the report that detailed routing starts from
# The hold repair on the extracted routes writes its own global route to the
# same file.
file rename -force $build_dir/reports/5_route_congestion.rpt $build_dir/reports/5_route_global.rpt

# Fill the rows ahead of detailed routing
# Each flavour has fillers of its own implant. Fillers placed before the
# router are routed around, where cells added later could break spacing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 0

# Bring late port registers nearer the mean clock arrival
# Sign-off holds every register on a functional port path within 45 ps of
# their mean arrival. The clock stage balances on placement estimates, and
# routing brought the ch_ready register, in the pocket beside the exponent
# macro, 55 ps after the mean there, which sign-off reads about 10 ps lower
# than this stage. A port register more than 35 ps late that hangs on a
# leaf buffer moves to the buffer's input net, a stage earlier, and the nets
# it leaves and joins are routed again before the repair below.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints 30
set port_inputs [get_ports -quiet {ch_* rpt_ready core_rst_n}]
set port_outputs [get_ports -quiet {ch_ready rpt_valid rpt_last rpt_data*}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
  set name [get_full_name $cell]
  if {$name ne ""} { lappend port_registers $name }
}
set port_registers [lsort -unique $port_registers]
set arrivals [dict create]
foreach name $port_registers {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} continue
  sta::with_output_to_variable text [list report_arrival -scene slow -digits 3 $clock_pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "route: no arrival of core_clk at $name/CLK"
  }
  dict set arrivals $name $late
}
if {![dict size $arrivals]} { error "route: no port register found" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set moves {}
dict for {name arrival} $arrivals {
  if {$arrival <= $mean + 35.0} continue
  set clock_iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  set driver [[[$clock_iterm getNet] getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$driver getName]]} continue
  lappend moves [list $clock_iterm [[$driver findITerm A] getNet] $arrival]
}
puts [format "route: %d port registers, mean clock arrival %.1f ps at SS, %d late on a leaf buffer" \
  [dict size $arrivals] $mean [llength $moves]]
if {[llength $moves]} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move clock_iterm net arrival
    set old [$clock_iterm getNet]
    foreach touched [list $old $net] {
      if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
    }
    $clock_iterm disconnect
    $clock_iterm connect $net
    puts [format "route: %s at %.1f ps moves from %s to %s" [[$clock_iterm getInst] getName] $arrival [$old getName] [$net getName]]
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_clock_congestion.rpt
  detailed_route -output_drc $build_dir/reports/5_route_clock_drc.rpt -verbose 0
}

# Repair on extracted wires
# Routed clock wires differ from the estimate, so hold is mended again on
# the extraction, and the router patches what it changed. Every net is
# priced exactly: with the default selection the repair saw 10.4 ps of hold
# where the exact extraction of the report gave 3.2 ps, on a path in the
# SNR unit that it did not price.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints 30
# Keep 10% of each slew limit in hand on the extracted routes
# Sign-off read an SRAM write-data net that spans four macros and a hold
# buffer at 335.5 ps against the 320 ps limit, where this stage read it
# within the limit.
# Aim setup 24 ps and hold 10 ps above zero
# Sign-off's extraction puts the long trunk nets later than this one. On
# the layout with frozen pins it read the core domain's trunk 20 to 27 ps
# later and a path from the core domain into ingest 11 ps worse, at -2.3 ps,
# where an aim of 12 ps left +1.7 ps. With the clock slew guard it read a
# hold path from the channel buffer into lane 1, captured behind lane 1's
# spine, 5.4 ps worse than this stage's +4.3 ps.
repair_routed_timing -setup_margin 24 -hold_margin 10 -design_args {-slew_margin 10} \
  -extract_args [list -exact -ext_model_file $platform/rcx_patterns.rules]

save_stage 5_route
