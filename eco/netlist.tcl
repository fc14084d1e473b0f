source flow/common.tcl

# The patched netlist is linked on its own and kept as a database, which the patch step reads beside the routed one.
read_libraries
read_physical
read_verilog $::env(ECO_NETLIST)
link_design $design
write_db $::env(ECO_NETLIST_DB)
