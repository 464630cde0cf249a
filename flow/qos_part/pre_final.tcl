# MARGINS OF THE SWAPS
# Hold keeps 15 ps here, since flat timing across the levels reads a few ps worse.
set ::env(QOS_SWAP_SETUP_TARGET) 25
set ::env(QOS_SWAP_HOLD_TARGET) 5
set ::env(QOS_SWAP_HOLD_MARGIN) 15
source $::env(QOS_FLOW)/scripts/pre_final.tcl
