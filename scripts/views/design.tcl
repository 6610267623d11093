# chebec_cbf abstract and netlist

source [file dirname [info script]]/libraries.tcl
set out_dir $::env(VIEWS_OUT)
set design chebec_cbf

read_views_lefs
read_db $::env(VIEWS_DB)
puts "loaded $::env(VIEWS_DB)"

# Write the abstract
write_abstract_lef $out_dir/$design.lef
puts "wrote $out_dir/$design.lef"

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v
puts "wrote $out_dir/$design.v"
