# =============================================================================
# load.tcl : layout tool settings of its own, for every stage
# =============================================================================

# Noise cures off: repair_design buffered every net into or over a hardened
# block for sharper edges (RSZ-9972, 5,358 nets at the top), which no limit
# of the specification asks for.
set_signoff_parts -noise_cures 0

# Hold repair pads no end that already meets the margin. Without this it
# padded 951 such ends in the partition at global route for coupling and
# variation (RSZ-9495), which the hold uncertainty already covers.
set hold_repair_options {-hold_missed_only}
