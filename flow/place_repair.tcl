# chebec_cbf timed placement and repair

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_2_spares
read_sdc $::env(FLOW_SDC)
set_wires

# Place again with timing and routes, now that the chains and spares stand
set density 0.65
set_routing_reserve
global_placement -density $density -timing_driven -routability_driven -skip_initial_place
estimate_parasitics -placement

# Drop the strap columns' density limits
# They guide the global placer only. The legalizer reads any blockage as a
# hard one, taps under them included.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer high-fanout nets, scan_en among them, and legalize
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup on placement
# Cells stay where the placer put them. The repair's own moves pull cells
# off sagging rails towards the strap columns, where the via stacks already
# take horizontal tracks.
repair_timing -setup -setup_margin 0 -skip_cell_moves
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
