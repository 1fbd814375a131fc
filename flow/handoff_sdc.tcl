# ============================================================================
# handoff_sdc.tcl : one mode's constraints as resolved on the routed block
# ============================================================================

# setup.tcl reads the file named by SDC_FUNC, which the hand-off rule points
# at the mode's own constraints. The written copy gives the port budgets
# against the register chosen in this layout, and sources no other file.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

write_sdc $::env(SDC_OUT)
