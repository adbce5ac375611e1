# =============================================================================
# top_netlist.tcl : the netlist of one saved top stage, for flat timing
# =============================================================================

# STAGE names the database; the netlist is written beside it.

source flow/scripts/top_common.tcl

load_top_libraries
read_db $build/$::env(STAGE).odb
write_verilog $build/$::env(STAGE).v.tmp
file rename -force $build/$::env(STAGE).v.tmp $build/$::env(STAGE).v
