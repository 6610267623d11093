# chebec_cbf abstract and netlist

source [file dirname [info script]]/libraries.tcl
set out_dir $::env(VIEWS_OUT)
set design chebec_cbf

read_views_lefs
read_db $::env(VIEWS_DB)
puts "loaded $::env(VIEWS_DB)"

# Write the abstract with its shapes grown
# The layer obstructions are set afterwards by abstract.py, which keeps the
# grown M8 and M9 shapes from this file.
write_abstract_lef $out_dir/${design}_shapes.lef
puts "wrote $out_dir/${design}_shapes.lef"

# Write the netlist without physical cells
# Supply pins are left out, as the kit's timing views have none.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v
puts "wrote $out_dir/$design.v"
