# chebec_cbf layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
# Draw at IMAGE_RESOLUTION um per pixel, 0.5 unless given
set resolution 0.5
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_PNG)
