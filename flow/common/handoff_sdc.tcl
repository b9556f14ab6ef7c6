# =============================================================================
# handoff_sdc.tcl : constraints of one mode written for hand-off
# =============================================================================

# The written file holds the port budgets' reference registers and the reset
# bounds as numbers, read as the routed timing reads them, so it needs no
# helper and no clock tree when it is read again.
set ::env(FLOW_KEEP_MODE) 1
source flow/common/load.tcl

write_sdc -no_timestamp $output/$design.$::env(FLOW_MODE).sdc
