# The finish stage's chain trace (flow/trace_scan_chains.tcl) on its own:
# ODB, the database, and CHAINS, the chain file to hold it to.
source flow/kit.tcl
read_db $::env(ODB)
set chain_file_name $::env(CHAINS)
source flow/trace_scan_chains.tcl
