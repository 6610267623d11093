# chebec_cbf synthesis

# Take the output folder, the lane count or "default", and the sources
lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Read the slow libraries, LVT first for the time unit, macros last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar cells without a scan twin, scan flops and slivers
# Every scan flop drives QN only, so registers must map to DFFHQN, which the
# flow swaps for SDFH after the floorplan. SLVT flops are barred too, because
# LVT is the base flavour of the registers. ICGx1 LVT is the one clock gate,
# because the gate-level benches model only that cell.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICG*_ASAP7_75t_SL
  DFFHQN*_ASAP7_75t_SL TIE*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written
# Sign-off pairs registers with the RTL by name, so none may be joined or
# dropped for being constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top chebec_cbf -include [file dirname [lindex $sources 0]]]
if {$lanes ne "default"} { lappend options -parameter LANES=$lanes }
read_rtl {*}$options {*}$sources
link_design

# Keep every instantiated clock gate
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for layout
# A late cell derate 5% above the layout's keeps synthesis from spending all
# of the period before wires and repair. On the LANES=2 netlist of the first
# trial it took placed WNS from -97.6 to -81.2 ps for 0.6% more cells.
set_timing_derate -late 1.10 -cell_delay

# Gate the clocks of enabled registers
# Each gate takes the enable of a set of registers in place of their hold
# multiplexers. Its test enable comes out tied low, and the flow moves it to
# scan_en with the scan swap, as on the unit gates. Without -max_bits the
# sets were cut at 7 registers by the gate's drive, and the tree still put a
# buffer behind 2,574 of the 2,847 gates.
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 32

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist and the counts
write_netlist $out_dir/chebec_cbf.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_results
