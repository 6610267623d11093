# Spare cell mapping of an ECO patch

# Take the output netlist, the patch source and its top module
lassign $argv out_file source top
if {$top eq ""} { set top eco_patch }
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 1}]

# Read the slow libraries as the block's synthesis does
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Bar every cell that is no spare master
# The spare groups hold LVT cells of these types only, and the AO22 with an
# inverter on its select stands in for the multiplexer that ASAP7 lacks.
set spares {
  INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  if {[lsearch -exact $spares $name] < 0} { lappend barred $name }
}
set_dont_use [lsort -unique $barred]
puts "eco_map: [llength $spares] spare masters, [llength [lsort -unique $barred]] cells barred"

# Keep out clock gates, port buffers and tie cells
set_clock_gating -off
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $source
link_design

synthesize -goal area
write_netlist -noattr $out_file
report_cell_usage
