# chebec_cbf netlist of the routed base

read_db $::env(ECO_BASE)
write_verilog $::env(ECO_NETLIST)
