# chebec_cbf placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan
read_sdc $::env(FLOW_SDC)
set_wires
source $::env(FLOW_DIR)/scan.tcl

# Buffer every port
# Sign-off wants a buffer between each switching port and the logic, and
# repair keeps these buffers.
buffer_ports

# Place once for the scan order
set density 0.65
global_placement -density $density -skip_io
stitch_scan_chains 16 1500 u_reset*

save_stage 3_1_global_place
