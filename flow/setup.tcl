# chebec_cbf libraries, corners and parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set design chebec_cbf
set macro_cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32}

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}

# Read the slow and fast corners
# The SRAM views are typical only, so both corners take them and the
# constraints derate them by 10%.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Load the design of the previous stage
proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

# Set the wire parasitics and layers
# Signals stay within M1 to M7. M1 holds only cell pins and rails, so routing
# starts on M2, and clock nets keep to M4 and above.
proc set_wires {} {
  source $::platform/setRC.tcl
  source $::env(FLOW_DIR)/via_resistance.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Keep tracks back for the detailed router
# Cell pins sit on M1 and are reached from M2 and M3, so those layers keep a
# quarter of their tracks. M4 to M7 carry through routes and the macros' M4
# pins only, and keep a tenth. With a quarter on every layer, trials left up
# to 2,985 tracks of overflow and the detailed router still finished each of
# them with no marker. Placement reads the same reserve, so that its
# routability pass sees the congestion that global routing will see.
proc set_routing_reserve {} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $name"
}

# Bar the cells that layout may not add
# Repair uses LVT and SLVT combinational cells only, and never a scan flop of
# its own.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL* ICG* SDF*
  DFFHQN*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}
