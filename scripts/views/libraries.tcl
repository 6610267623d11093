# Hand-off view libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32}

# Read the technology, cells and macros
proc read_views_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  read_lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::macro_cells {
    read_lef $::platform/lef/$macro.lef
  }
}

# Read one corner's Liberty
# The SRAM views are typical only, so both corners take them.
proc read_views_liberty {tag} {
  foreach vt {LVT SLVT} {
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach macro $::macro_cells {
    read_liberty $::lib_dir/$macro.lib
  }
}
