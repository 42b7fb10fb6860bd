# ==========================================================================
# top_netlist.tcl  Routed top-level netlist for the checks
# ==========================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
