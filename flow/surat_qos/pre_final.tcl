# MARGINS OF THE SWAPS
set ::env(QOS_SWAP_SETUP_TARGET) 20
set ::env(QOS_SWAP_HOLD_TARGET) 5
set ::env(QOS_SWAP_HOLD_MARGIN) 10
source $::env(TOP_FLOW)/../scripts/pre_final.tcl
